rtl/prf_sync2.v
rtl/prf_clkgate.v
rtl/prf_clocks.v
rtl/prf_sram_32x46.v
rtl/prf_l1_bank.v
rtl/prf_l2.v
rtl/prf_ctl.v
rtl/prf_usage.v
rtl/prf_rename.v
rtl/prf_copy.v
rtl/prf.v
