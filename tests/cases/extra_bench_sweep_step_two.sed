# fails with: BENCH FAIL (ring|core|both)_sweep: .*not every cycle of the transfer reached
# edits: tests/main/hsp_main_tb.sv
# block: hsp
s/^  int  sweep_step = 1;/  int  sweep_step = 2;/
