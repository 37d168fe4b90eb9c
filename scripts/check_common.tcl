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
