# CORNERS

define_corners ss ff
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(LIB_FF) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}

set_thread_count $::env(THREADS)

set_dont_use $::env(DONT_USE)
