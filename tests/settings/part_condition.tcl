# Bad settings: the core chosen by a condition

set core_margin 2.16
if {![info exists ::env(PART)]} {
    set core_size {279.612 152.82}
}
