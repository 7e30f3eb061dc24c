# Bad settings: a computed value

set slow_liberty_patterns {
    lib/NLDM/asap7sc7p5t_AO_@VT_SS_nldm_211120.lib.gz
}
set fast_liberty_patterns [string map {_SS_ _FF_} $slow_liberty_patterns]
