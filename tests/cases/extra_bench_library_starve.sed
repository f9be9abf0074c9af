# fails with: BENCH FAIL library_starve: .*still in progress at ring edge
# edits: rtl/hsp_coef_library.sv
# block: hsp
s/^  assign ring_grant = lib_req \&\& ring_armed \&\& (ring_busy == '0) \&\& !lib_ack \&\& !zone_req \&\& !burst_more;/  assign ring_grant = lib_req \&\& ring_armed \&\& (ring_busy == '0) \&\& !lib_ack \&\& !burst_req \&\& !burst_more;/
