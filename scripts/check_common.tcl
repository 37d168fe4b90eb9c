set project [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# VERDICTS
set passed 0
set failed 0

proc judge {ok name figure limit} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $figure (limit $limit)"
    } else {
        incr ::failed
        puts "FAIL $name: $figure (limit $limit)"
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# CELL LIBRARIES
# The standard cells and macros of one corner. OpenSTA passes no clock edge through an ICG whose
# test input is held at 1, as it is in shift mode, so every gated register would go unclocked.
# The sequential views are therefore read from copies, written to folder with the given suffix,
# whose clock-gate arcs have no when condition, as the sign-off reads them.
proc read_cell_libraries {corner folder suffix} {
    set library [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
    file mkdir $folder
    suppress_msg 1212
    foreach threshold {LVT RVT SLVT} {
        read_liberty $library/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz
        read_liberty $library/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz
        read_liberty $library/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz
        read_liberty $library/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz

        set sequential asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
        set channel [open $library/$sequential]
        set text [read $channel]
        close $channel
        if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
            error "$sequential has no clock-gate arc with the expected when condition"
        }
        set copy $folder/$sequential$suffix
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        read_liberty $copy
    }
    read_liberty $library/fakeram_256x128.lib
    read_liberty $library/fakeregfile_64x64.lib
    return $library
}
