# Bad settings: a variable

set macro_slow_liberty {lib/NLDM/fakeram7_256x256.lib lib/NLDM/fakeram7_64x256.lib}
set macro_fast_liberty $macro_slow_liberty
