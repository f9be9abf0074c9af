# fails with: BENCH FAIL core_reset_status: .*status 1, expected 3
# edits: rtl/hsp_cdc_handshake.sv
# block: hsp
/^  hsp_sync u_core_up_sync (/,/^  );/ s/^    \.rst_n (core_up_rst_n),/    .rst_n (ring_rst_n),/
