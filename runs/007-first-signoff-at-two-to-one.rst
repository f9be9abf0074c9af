=================================================
Run 007: first sign-off of the 2:1 floorplan
=================================================

The layout of trial D2 of run 006, with the clock's entry gap given rows for the tree's root, was judged by a full sign-off run (``signoff run signoff/hsp.toml -j 8``) on commit 1a69d5c with the clock-gap rows and the views not yet committed (they followed in ad7e995 and 6e14da2), and with the constraints of commit 764f668, which derated the SRAM's hold checks by the fast ratio at the fast corner. It took 12 minutes.

::

    FAIL  sdc          21 of 23 items passed, 254 s
            fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 39%
            fail derate/shift: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 39%
    FAIL  record       15 of 18 items passed, 0 s
            fail bench_retune_cycles: 21, recorded as 27 (within 0.54)
            fail core_area_um2: 3.3346e+06, recorded as 8.8469e+05 (within 1.77e+04)
            fail wire_length_um: 1.8377e+06, recorded as 1.6792e+06 (within 3.36e+04)
    SIGNOFF FAIL hsp (not signed off): 29 passed; failed: sdc, record; not applicable: frozen, levels, faults

Every other group passed, DRC, LVS, antenna, IR and timing included (setup +0.435 ns, hold +0.124 ns).

- sdc. The macro's hold times are negative (-0.056 ns), so an early check derate of 0.61 tightens them, but the sign-off command reads any early check derate below 1 as easing the check. The constraints went back to the typical hold values, the item stands in ``signoff/pending`` with a reason that starts with 'tool:', and the own SRAM hold check, which holds the requirement at zero, stands in.
- record. The figures belong to the new floorplan and to the bench's exact retune time (21 cycles where the ports only showed a bound of 27), so the record is renewed by the next run.

Own checks on this layout: latest register's clock arrival 3.164 ns at ss (mean 2.948 ns), port skew 0.056 ns, SRAM hold +0.235 ns at ff against a zero requirement, outline, floorplan and scan chains passed.
