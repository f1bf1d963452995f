# Timing libraries

set_thread_count $::env(PNR_THREADS)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
