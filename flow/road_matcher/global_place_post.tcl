# scan_en back to the resizer, which buffers it in the next step
unset_dont_touch [get_nets scan_en]
