# fails with: BENCH FAIL start_behind_ring: .*(word of depth|HSTATE reads|FSTATE reads)
# edits: model/hsp_model.sv
# block: hsp
s/^            list\[i\]\.late = 1'b1;/            list[i].late = 1'b0;/
