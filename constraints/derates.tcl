# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# memories
# the memories have only a typical view and take twice the derate
foreach memory {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}
