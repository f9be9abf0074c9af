# deliberate test bug: the rising clock-to-output of iq_valid is 10 ns later
/pin("iq_valid")/,/^    }$/{/cell_rise/{n;s/values("\([0-9]\)/values("1\1/}}
