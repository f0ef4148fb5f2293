rtl/lib/sim/lib_pll_vco.v
rtl/lib/ecp5/sim/ecp5_models.v
