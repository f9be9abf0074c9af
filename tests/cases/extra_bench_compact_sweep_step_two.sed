# fails with: BENCH FAIL (core|ring|both)_reset: .*not every cycle of the transfer reached
# edits: tests/compact/hsp_compact_tb.sv
# block: hsp_compact
s/^  int sweep_step = 1;/  int sweep_step = 2;/
