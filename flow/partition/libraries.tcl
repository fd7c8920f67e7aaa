# CORNERS
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# SESSION
set_thread_count $threads
set_dont_use $dont_use
