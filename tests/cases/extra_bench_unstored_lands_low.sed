# fails with: BENCH FAIL (unstored|map): .*(set 37 word 0|set 0 word 0)
# edits: rtl/sky130/hsp_ram_512x32.sv
# block: hsp_compact
s/assign sel = en & stored;/assign sel = en \& (stored | we);/
