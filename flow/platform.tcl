set target [file normalize [lindex $argv 0]]
set stock $env(FLOW_HOME)/platforms/sky130hd
set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Clock cells other than clkbuf and clkinv, and and2_0
# The copy only leaves cells out, so the kit's own decks still apply to the layout. The kit's own
# layout of and2_0, which the GDS now takes, puts its npc shape 0.16 um from the neighbouring
# o21ai_0, o21ai_1 or buf_1 and breaks npc.2 (5 places in the main block, 3 in the derivative).
set removed {
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__lpflow_clkbufkapwr_*
    sky130_fd_sc_hd__lpflow_clkinvkapwr_*
    sky130_fd_sc_hd__and2_0
}

proc is_removed {name} {
    foreach pattern $::removed {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Liberty groups are dropped by brace depth from their cell line on.
proc copy_liberty {source destination} {
    set kept {}
    set depth 0
    set skipping 0
    foreach line [split [read_text $source] "\n"] {
        if {!$skipping && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] && [is_removed $name]} {
            set skipping 1
            set depth 0
        }
        if {$skipping} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth <= 0 && [string first "\}" $line] >= 0} { set skipping 0 }
            continue
        }
        lappend kept $line
    }
    write_text $destination [join $kept "\n"]
}

proc copy_lef {source destination} {
    set kept {}
    set skipping ""
    foreach line [split [read_text $source] "\n"] {
        if {$skipping eq "" && [regexp {^MACRO\s+(\S+)} $line -> name] && [is_removed $name]} {
            set skipping $name
        }
        if {$skipping ne ""} {
            if {[regexp "^END\\s+$skipping\\s*$" $line]} { set skipping "" }
            continue
        }
        lappend kept $line
    }
    write_text $destination [join $kept "\n"]
}

# PLATFORM COPY
file delete -force $target
file mkdir [file dirname $target]
file copy $stock $target

foreach lib [glob $target/lib/sky130_fd_sc_hd__*.lib] {
    copy_liberty $lib $lib
}
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    copy_liberty $cell_lib/sky130_fd_sc_hd__$corner.lib $target/lib/sky130_fd_sc_hd__$corner.lib
}
copy_lef $target/lef/sky130_fd_sc_hd_merged.lef $target/lef/sky130_fd_sc_hd_merged.lef

# SRAM VIEWS
# The 0.04 ns limit on address and mask pins stops repair at the slow corner, so the SDC sets the limit instead.
file mkdir $target/sram
set liberty [read_text $sram_dir/lib/${sram}_TT_1p8V_25C.lib]
regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $liberty "" liberty
write_text $target/sram/$sram.lib $liberty

# The LEF has no antenna values, so each input gets the gate area that the router's antenna repair needs to see.
set kept {}
set pin ""
foreach line [split [read_text $sram_dir/lef/$sram.lef] "\n"] {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    lappend kept $line
    if {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend kept "      ANTENNAGATEAREA 0.06 ;"
        set pin ""
    }
}
write_text $target/sram/$sram.lef [join $kept "\n"]

# STREAM-OUT MAP
# The stock map has no entries for metal fill, which would otherwise stream to layers of its own. The
# fill goes to the kit's fill layers (cmm1.fill to cmm5.fill of the kit's layer table), and the DEF's
# placement blockages, which have no layer of the kit, are not streamed (design review F73).
set layer_map [read_text $target/sky130hd.lyt]
set fill_entries {}
foreach {metal number} {met1 36 met2 41 met3 34 met4 51 met5 59} {
    lappend fill_entries "'$metal.FILL : $number/28'"
}
regsub {(<layer-map>layer_map\()('areaid)} $layer_map "\\1[join $fill_entries {;}];\\2" layer_map
if {![regsub {<produce-placement-blockages>true</produce-placement-blockages>} $layer_map \
        {<produce-placement-blockages>false</produce-placement-blockages>} layer_map]} {
    error "platform: the stream-out map has no placement blockage setting to turn off"
}
write_text $target/sky130hd.lyt $layer_map
