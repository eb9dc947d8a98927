# Tool commands. The flow's scripts and settings stay outside this folder.

# Every run is pinned to the same thread count, so that results repeat.
TOOL_THREADS := 4
SIM_THREADS := 2

# synthesis: TOP OUT_DIR SDC THREADS RTL_FILES...
SYNTH_RUN = gatesyn tools/synth.tcl

# place and route: the Tcl script of OpenROAD commands named by FLOW_SCRIPT
# The kit's fast XOR and XNOR cells lack some arcs of the others (STA-1122).
PNR_RUN = laypnr -threads $(TOOL_THREADS) -no_splash --no-guess --allow STA-1122 -exit tools/laypnr_stage.tcl
PNR_HOOKS = tools/laypnr_stage.tcl

# The stages after placement, from the clock tree to the timing views, run
# through a hook of their own at 6 threads, since detailed routing takes
# most of the time.
# The top's case analysis holds scan_en at the tiles' pins, which their
# timing views cannot pass on inside (STA-3793). The views are written with
# scan_en free and keep the arcs of both modes, so the top times a tile's
# scan and function arcs in either mode: pessimistic, never optimistic.
BACKEND_THREADS := 6
PNR_BACKEND_RUN = laypnr -threads $(BACKEND_THREADS) -no_splash --no-guess --allow STA-1122 --allow STA-3793 -exit tools/laypnr_backend.tcl
PNR_BACKEND_HOOKS = tools/laypnr_backend.tcl

# The project's own checks on a top with the tiles as views, such as the
# clock report, pass the same note on the tiles' scan_en pins.
PNR_CHECK_RUN = laypnr -threads $(TOOL_THREADS) -no_splash --no-guess --allow STA-1122 --allow STA-3793 -exit tools/laypnr_stage.tcl

# The top's timing views leave out the path exceptions that end at a port or
# pass through a pin (LPN-0006): the false setup paths to the scan outputs
# and the bounds between the clocks. A view then times those paths tighter
# than sign-off does, never looser.
PNR_VIEWS_RUN = laypnr -threads $(BACKEND_THREADS) -no_splash --no-guess --allow STA-1122 --allow STA-3793 --allow LPN-0006 \
  -exit tools/laypnr_backend.tcl

# A crosstalk bound session of the flat timing runs through a hook of its
# own, which judges the run on being timed and leaves the slack to the
# session's report.
PNR_BOUND_RUN = laypnr -threads $(TOOL_THREADS) -no_splash --no-guess --allow STA-1122 -exit tools/laypnr_bound.tcl

# Report sessions on a routed top, such as release 2.1's reset ECO (eco/reset,
# run at commit 8244b5e), through a hook of their own, which judges the run on
# being timed.
PNR_REPORT_RUN = laypnr -threads $(TOOL_THREADS) -no_splash --no-guess --allow STA-1122 --allow STA-3793 -exit tools/laypnr_report.tcl
PNR_REPORT_HOOKS = tools/laypnr_report.tcl

# Repair settings that only laypnr has, for the top's placement. The stage's
# script sources the file named by FLOW_STAGE_SETTINGS once the design is
# loaded, since set_opt_config stores them in the design.
PNR_TOP_PLACE_SETTINGS = tools/laypnr_top_place.tcl

# The top's global placement sources this file once the design is loaded.
# Its settings are stored in the design and hold for every later stage.
PNR_TOP_GPL_SETTINGS = tools/laypnr_top_gpl.tcl

# simulation: poppy sim's own arguments follow
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
# followed by a unit/precision, for the files that set none
SIM_TIMESCALE = --timescale

# equivalence with the RTL: TOP NETLIST WORK_DIR HINTS_DIR THREADS CLOCKS RTL_FILES...
EQUIV_RUN = sh tools/equiv.sh

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
