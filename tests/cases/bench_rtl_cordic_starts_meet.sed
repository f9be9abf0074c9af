# fails with: cordic_starts_apart
# edits: rtl/hsp.sv
s/\.zone_end      (f_zone_end),/.zone_end      (h_zone_end),/
