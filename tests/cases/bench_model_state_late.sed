# fails with: read timing STATE: 6 reads, [1-9]
/^    function void do_estimate/,/^    endfunction/ s/^      latest_estimate\[b\] = result\.smoothed >>> 4;$//
/^    function void do_index/,/^    endfunction/ s/^      if (zone_quiet\[b\]) return;$/      latest_estimate[b] = smoothed[b] >>> 4;\n&/
