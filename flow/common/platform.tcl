# ASAP7 views, corners and cell choices for both levels.
# Every flow script runs from the project root and sources this file first.
# Kit paths come from FLOW_HOME, and the names set here serve all levels.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Vt flavors
# The first flavor gives the well taps. The specification allows at most 35%
# SLVT cells, which the reports count.
set vt_flavors {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

# corners
# The slow corner times setup, the fast one hold.
set corners {ss ff}
set corner_files {ss SS tt TT ff FF}

proc liberty_files {corner} {
  global lib_dir vt_flavors corner_files
  set tag [dict get $corner_files $corner]
  set files {}
  foreach vt $vt_flavors {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
  return $files
}

# physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set site asap7sc7p5t
set row_height 0.27

# well taps
set tap_cell TAPCELL_ASAP7_75t_[dict get $vt_suffix [lindex $vt_flavors 0]]

# cells kept out of synthesis and repair
# The smallest drives crowd the pins, as in the kit's own flow. Scan flops
# come only from the swap, and DFFHQx4 has no scan twin. Clock gates come only
# from their wrapper. No scan flop has an asynchronous set or reset.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
}

# Layout repairs buffer in LVT and RVT only. Synthesis spends the SLVT share,
# and repair_design alone had taken it from 32% to 38% of the cells.
set layout_dont_use_cells [concat $dont_use_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}]

# scan flops
# D flops map to the scan twin of the same drive and flavor.
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$}
set scan_flop_twin {SDFHx%s_ASAP7_75t_%s}

# spare cells
# Instances named with the prefix stay off the scan chains and out of the
# equivalence proof. The kit has its ties in LVT and SLVT only.
set spare_prefix spare_
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_high_kinds {nand2 inv aoi}
