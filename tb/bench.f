model/hsp_model.sv
tb/hsp_tb.sv
