# Two parts in one session

set report [open $::env(TWO_PARTS_REPORT) w]

# Read both parts' abstracts and timing views
read_lef $::env(TWO_PARTS_TECH_LEF)
foreach lef $::env(TWO_PARTS_LEFS) {
    read_lef $lef
}
foreach liberty $::env(TWO_PARTS_LIBERTY) {
    read_liberty $liberty
}

# List each block macro with its size and pins
set db [ord::get_db]
puts $report "dbu [[$db getTech] getDbUnitsPerMicron]"
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "BLOCK"} {
            continue
        }
        puts $report "macro [$master getName] [$master getWidth] [$master getHeight]"
        foreach terminal [$master getMTerms] {
            puts $report "macro_pin [$master getName] [$terminal getSigType] [$terminal getName]"
        }
    }
}

# List each Liberty library with its file, cells and pins
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
    set library [$libraries next]
    puts $report "library [$library name] [$library filename]"
    foreach cell [get_lib_cells [$library name]/*] {
        puts $report "cell [$library name] [get_name $cell]"
        foreach pin [get_lib_pins [get_full_name $cell]/*] {
            puts $report "cell_pin [$library name] [get_name $cell] [get_name $pin]"
        }
    }
}

close $report
puts "two parts: session listed [llength [$db getLibs]] LEF libraries"
