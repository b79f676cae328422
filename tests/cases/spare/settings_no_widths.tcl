# Test settings

set macro_halo 0.54
