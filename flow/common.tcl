set_thread_count $::env(THREADS)
suppress_message STA 1212

foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
