# Test settings

set channel_widths {testram_32x8 1.89 testrom_32x8 2.16}
set macro_halo 0.54
