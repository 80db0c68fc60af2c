# Frozen table of tcd_1g6_eco1, written by scripts/eco_frozen.py from the ECO's changes; do not edit.
[frozen]
start = "build/tcd_1g6/final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
  "u_suppress.row_keeps[0]$_DFFE_PP_",  # new register of suppress on the clock leaf clknet_leaf_36__1488_
  "u_suppress.row_keeps[1]$_DFFE_PP_",  # new register of suppress on the clock leaf clknet_leaf_36__1488_
  "u_suppress.row_keeps[2]$_DFFE_PP_",  # new register of suppress on the clock leaf clknet_leaf_30__1488_
  "u_suppress.row_keeps[3]$_DFFE_PP_",  # new register of suppress on the clock leaf clknet_leaf_36__1488_
  "u_suppress.row_keeps[4]$_DFFE_PP_",  # new register of suppress on the clock leaf clknet_leaf_30__1488_
  "u_suppress.row_keeps[5]$_DFFE_PP_",  # new register of suppress on the clock leaf clknet_leaf_36__1488_
  "u_suppress.limit_reached$_DFFE_PP_",  # new register of suppress on the clock leaf clknet_leaf_36__1488_
  "u_regs.row_limit[0]$_DFFE_PP_",  # new register of regs on the clock leaf clknet_leaf_97_clk
  "u_regs.row_limit[1]$_DFFE_PP_",  # new register of regs on the clock leaf clknet_leaf_98_clk
  "u_regs.row_limit[2]$_DFFE_PP_",  # new register of regs on the clock leaf clknet_leaf_98_clk
  "u_regs.row_limit[3]$_DFFE_PP_",  # new register of regs on the clock leaf clknet_leaf_102_clk
  "u_regs.row_limit[4]$_DFFE_PP_",  # new register of regs on the clock leaf clknet_leaf_98_clk
  "u_regs.row_limit[5]$_DFFE_PP_",  # new register of regs on the clock leaf clknet_leaf_99_clk
  "u_regs.select_row_limit$_DFFE_PP_",  # new register of regs on the clock leaf clknet_leaf_102_clk
]
reason = "functional ECO 1 adds the row limit on the routed layout, and its new registers hang on leaves of their unit's clock branch"
