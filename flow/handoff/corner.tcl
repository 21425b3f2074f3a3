# LIBRARIES OF ONE CORNER
# Every hand-off session loads a single corner, because with several loaded the fast
# corner's views and clock arrivals take on slow-corner delays.
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty -corner $corner $lib
}

# ROUTED DESIGN
read_db $::env(HANDOFF_DB)
