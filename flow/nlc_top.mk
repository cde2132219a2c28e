# ============================================================================
# nlc_top.mk : top stages from RTL to GDS and hand-off views
# ============================================================================
# Each stage keeps a hash of its inputs' content in build/nlc_top/hash/ and
# rewrites it only when the content changes, so a stage is redone when what
# it reads changed, not when a file's date moved.

export FLOW_HOME
TOP_BUILD    := build/nlc_top
TOP_HASH     := $(TOP_BUILD)/hash
TOP_LOG      := $(TOP_BUILD)/logs
TOP_OPENROAD := FLOW_BLOCK=nlc_top openroad -no_init -no_splash -threads 4 -exit
# Routing of the top runs on twelve threads, which leaves three of the
# fifteen cores for the tile's sign-off run beside it; each stage's thread
# count is fixed.
TOP_ROUTE_OPENROAD := FLOW_THREADS=12 FLOW_BLOCK=nlc_top openroad -no_init -no_splash -threads 12 -exit

TOP_TILE_RTL := rtl/nlc_pkg.sv rtl/nlc_clock_gate.sv rtl/nlc_corrector.sv \
                rtl/nlc_grad_lane.sv rtl/nlc_tile.sv
TOP_RTL      := $(TOP_TILE_RTL) rtl/macros/fakeregfile_128x64.sv rtl/nlc_sram_128x64.sv \
                rtl/nlc_sync.sv rtl/nlc_reset_sync.sv rtl/nlc_feed_in.sv rtl/nlc_feed_out.sv \
                rtl/nlc_delay_buffer.sv rtl/nlc_grad_reduce.sv rtl/nlc_tap_accum.sv \
                rtl/nlc_distribute.sv rtl/nlc_config.sv rtl/nlc_ring_frame.sv \
                rtl/nlc_ring_slave.sv rtl/nlc_top.sv
TOP_LIBRARY  := flow/lib/platform.tcl flow/lib/stage.tcl flow/nlc_top/setup.tcl \
                constraints/nlc_top.func.sdc

# The tile's hand-off views and GDS come from the tile's own stages
TOP_TILE_VIEWS := build/nlc_tile/views/nlc_tile.lef build/nlc_tile/views/nlc_tile_ss.lib \
                  build/nlc_tile/views/nlc_tile_tt.lib build/nlc_tile/views/nlc_tile_ff.lib
TOP_TILE_GDS   := build/nlc_tile/6_final.gds
# The tile's routed netlist and extraction, for the flat clock balance
TOP_TILE_FLAT  := build/nlc_tile/6_final.v build/nlc_tile/views/nlc_tile_ss.spef
TOP_VIEWS      := $(TOP_BUILD)/views/nlc_top.lef $(TOP_BUILD)/views/nlc_top_ss.lib \
                  $(TOP_BUILD)/views/nlc_top_tt.lib $(TOP_BUILD)/views/nlc_top_ff.lib

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
TOP_SYNTH_INPUTS     := $(TOP_RTL) flow/synth.tcl flow/clock_gate_map.v flow/lib/platform.tcl flow/nlc_top.mk
TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/1_synth.v $(TOP_TILE_VIEWS) $(TOP_LIBRARY) \
                        flow/nlc_top/floorplan.tcl flow/nlc_top/pdn.tcl flow/scan_replace.tcl
TOP_PLACE_INPUTS     := $(TOP_BUILD)/2_floorplan.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) \
                        flow/place.tcl flow/scan_stitch.tcl flow/nlc_top/place_registers.tcl \
                        flow/nlc_top/place_release.tcl
TOP_CTS_INPUTS       := $(TOP_BUILD)/3_place.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) \
                        flow/cts.tcl flow/nlc_top/clock.tcl flow/nlc_top/cts_report.tcl
TOP_ROUTE_INPUTS     := $(TOP_BUILD)/4_cts.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) flow/route.tcl flow/lib/clock_route.tcl
TOP_ECO_INPUTS       := $(TOP_BUILD)/5_route.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) flow/names.tcl flow/eco.tcl \
                        flow/lib/clock_route.tcl
TOP_ECO2_INPUTS      := $(TOP_BUILD)/5_eco.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) flow/eco.tcl flow/lib/clock_route.tcl
TOP_VT_INPUTS        := $(TOP_BUILD)/5_eco2.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) flow/eco_vt.tcl
TOP_SLEW_INPUTS      := $(TOP_BUILD)/5_vt.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) flow/eco_slew.tcl \
                        flow/lib/routed.tcl flow/lib/clock_route.tcl
TOP_SKEW_INPUTS      := $(TOP_BUILD)/5_slew.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) flow/eco_skew.tcl \
                        flow/eco_skew_flat.tcl flow/flat_clock.tcl $(TOP_TILE_FLAT)
TOP_HOLD_INPUTS      := $(TOP_BUILD)/5_skew.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) flow/eco_hold.tcl
TOP_FINISH_INPUTS    := $(TOP_BUILD)/5_hold.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) flow/finish.tcl
TOP_GDS_INPUTS       := $(TOP_BUILD)/6_final.def $(TOP_TILE_VIEWS) $(TOP_TILE_GDS) flow/nlc_top/stream_gds.py
TOP_VIEW_INPUTS      := $(TOP_BUILD)/6_final.odb $(TOP_TILE_VIEWS) $(TOP_LIBRARY) \
                        flow/nlc_top/views.tcl constraints/nlc_top.views.sdc flow/lef_pin_windows.py flow/view_merge.py

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-check
top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place:     $(TOP_BUILD)/3_place.odb
top-cts:       $(TOP_BUILD)/4_cts.odb
top-route:     $(TOP_BUILD)/5_route.odb
top-eco:       $(TOP_BUILD)/5_hold.odb
top-final:     $(TOP_BUILD)/6_final.gds $(TOP_VIEWS)

# Content hashes
$(TOP_HASH)/1_synth.sha256:     $(TOP_SYNTH_INPUTS) TOP_FORCE
$(TOP_HASH)/2_floorplan.sha256: $(TOP_FLOORPLAN_INPUTS) TOP_FORCE
$(TOP_HASH)/3_place.sha256:     $(TOP_PLACE_INPUTS) TOP_FORCE
$(TOP_HASH)/4_cts.sha256:       $(TOP_CTS_INPUTS) TOP_FORCE
$(TOP_HASH)/5_route.sha256:     $(TOP_ROUTE_INPUTS) TOP_FORCE
$(TOP_HASH)/5_eco.sha256:       $(TOP_ECO_INPUTS) TOP_FORCE
$(TOP_HASH)/5_eco2.sha256:      $(TOP_ECO2_INPUTS) TOP_FORCE
$(TOP_HASH)/5_vt.sha256:        $(TOP_VT_INPUTS) TOP_FORCE
$(TOP_HASH)/5_slew.sha256:      $(TOP_SLEW_INPUTS) TOP_FORCE
$(TOP_HASH)/5_skew.sha256:      $(TOP_SKEW_INPUTS) TOP_FORCE
$(TOP_HASH)/5_hold.sha256:      $(TOP_HOLD_INPUTS) TOP_FORCE
$(TOP_HASH)/6_final.sha256:     $(TOP_FINISH_INPUTS) TOP_FORCE
$(TOP_HASH)/6_gds.sha256:       $(TOP_GDS_INPUTS) TOP_FORCE
$(TOP_HASH)/6_views.sha256:     $(TOP_VIEW_INPUTS) TOP_FORCE
$(TOP_HASH)/%.sha256:
	@mkdir -p $(@D)
	@sha256sum $(filter-out TOP_FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_FORCE:

# The tile's finish writes its netlist and extraction beside its database
$(TOP_TILE_FLAT): build/nlc_tile/6_final.odb ;

# Per-tile copies of the feed, lane, tap and valid registers are kept apart.
# Flattening would merge equal copies into one register for all eight tiles.
TOP_KEEP_REGISTERS := *.x_f1 *.y_g1 *.gx_d1 *.ge_d1 *.tap_b1 tile_x_valid tile_gvalid tile_adapt

# Synthesis with the tile and the memory as black boxes. The top's own cell
# count leaves out the sixteen macro instances.
$(TOP_BUILD)/1_synth.v: $(TOP_HASH)/1_synth.sha256
	@mkdir -p $(TOP_LOG)
	SYNTH_TOP=nlc_top SYNTH_FILES="$(TOP_RTL)" SYNTH_DIR=$(TOP_BUILD) SYNTH_KEEP="" \
	SYNTH_BLACKBOXES="nlc_tile fakeregfile_128x64" SYNTH_KEEP_REGISTERS="$(TOP_KEEP_REGISTERS)" \
	SYNTH_PERIOD_PS=941 SYNTH_FLAVOURS=L \
	yosys -q -l $(TOP_LOG)/1_synth.log -c flow/synth.tcl
	@awk '/ cells$$/ { cells = $$1 } /nlc_tile|fakeregfile_128x64/ { macros += $$1 } \
	    END { printf "top_own_cells     %d\n", cells - macros }' \
	    $(TOP_BUILD)/reports/1_synth_stat.rpt | tee $(TOP_BUILD)/reports/1_synth_cells.rpt

# Floorplan, tiles, keep-out, memories, scan flops, taps, pins and grid
$(TOP_BUILD)/2_floorplan.odb: $(TOP_HASH)/2_floorplan.sha256
	@mkdir -p $(TOP_LOG)
	$(TOP_OPENROAD) -log $(TOP_LOG)/2_floorplan.log flow/nlc_top/floorplan.tcl

# Global placement, scan chains, repair and detailed placement
$(TOP_BUILD)/3_place.odb: $(TOP_HASH)/3_place.sha256
	@mkdir -p $(TOP_LOG)
	$(TOP_OPENROAD) -log $(TOP_LOG)/3_place.log flow/place.tcl

# Clock trees balanced to the tiles, setup and hold repair
$(TOP_BUILD)/4_cts.odb: $(TOP_HASH)/4_cts.sha256
	@mkdir -p $(TOP_LOG)
	$(TOP_OPENROAD) -log $(TOP_LOG)/4_cts.log flow/cts.tcl

# Global and detailed route
$(TOP_BUILD)/5_route.odb: $(TOP_HASH)/5_route.sha256
	@mkdir -p $(TOP_LOG)
	$(TOP_ROUTE_OPENROAD) -log $(TOP_LOG)/5_route.log flow/route.tcl

# Clock trunk buffers renamed apart from their nets, then setup and hold
# repair on that database's extraction
$(TOP_BUILD)/5_eco.odb: $(TOP_HASH)/5_eco.sha256
	@mkdir -p $(TOP_LOG)
	$(TOP_OPENROAD) -log $(TOP_LOG)/5_names.log flow/names.tcl
	ECO_SOURCE=5_names $(TOP_ROUTE_OPENROAD) -log $(TOP_LOG)/5_eco.log flow/eco.tcl

# A second round on the first one's extraction repairs what its new routes
# left, such as hold behind a clock buffer that it added
$(TOP_BUILD)/5_eco2.odb: $(TOP_HASH)/5_eco2.sha256
	@mkdir -p $(TOP_LOG)
	ECO_SOURCE=5_eco ECO_TARGET=5_eco2 $(TOP_ROUTE_OPENROAD) -log $(TOP_LOG)/5_eco2.log flow/eco.tcl

# Drivers of long nets still over the slew limit on the second round's
# extraction go to a faster flavour of the same footprint; no wire changes
$(TOP_BUILD)/5_vt.odb: $(TOP_HASH)/5_vt.sha256
	@mkdir -p $(TOP_LOG)
	ECO_SOURCE=5_eco2 ECO_TARGET=5_vt $(TOP_OPENROAD) -log $(TOP_LOG)/5_vt.log flow/eco_vt.tcl

# Nets that the faster flavours left over the slew limit less the margin get
# a repeater each; every wire is routed again and extracted. 5_vt changes no
# wire, so the second round's extraction still holds for it.
$(TOP_BUILD)/5_slew.odb: $(TOP_HASH)/5_slew.sha256
	@mkdir -p $(TOP_LOG)
	ECO_SOURCE=5_vt ECO_SPEF=5_eco2 ECO_TARGET=5_slew $(TOP_ROUTE_OPENROAD) -log $(TOP_LOG)/5_slew.log flow/eco_slew.tcl

# Clock arrivals balanced on the routed extraction: late port registers,
# tiles and memories get faster or slower flavours of their own delay
# stages; no cell moves and no wire changes.
$(TOP_BUILD)/5_skew.odb: $(TOP_HASH)/5_skew.sha256
	@mkdir -p $(TOP_LOG)
	ECO_SOURCE=5_slew ECO_SPEF=5_slew ECO_TARGET=5_skew $(TOP_OPENROAD) -log $(TOP_LOG)/5_skew.log flow/eco_skew.tcl

# Hold that the last routes took back is repaired by slower flavours of the
# cells on the worst hold paths; no cell moves and no wire changes, so the
# repeater stage's extraction still holds.
$(TOP_BUILD)/5_hold.odb: $(TOP_HASH)/5_hold.sha256
	@mkdir -p $(TOP_LOG)
	ECO_SOURCE=5_skew ECO_SPEF=5_slew ECO_TARGET=5_hold $(TOP_OPENROAD) -log $(TOP_LOG)/5_hold.log flow/eco_hold.tcl

# Fill, final database, DEF, netlist and SPEF
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v &: $(TOP_HASH)/6_final.sha256
	@mkdir -p $(TOP_LOG)
	FINISH_SOURCE=5_hold $(TOP_OPENROAD) -log $(TOP_LOG)/6_final.log flow/finish.tcl

# GDS from the final DEF, the kit's cell layouts and the tile's GDS. The
# memory is a black box with an abstract only.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
$(TOP_BUILD)/6_final.gds: $(TOP_HASH)/6_gds.sha256
	@mkdir -p $(TOP_LOG)
	set -o pipefail; $(PYTHON_EXE) flow/nlc_top/stream_gds.py --def $(TOP_BUILD)/6_final.def --top nlc_top \
	    --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	          $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	          build/nlc_tile/views/nlc_tile.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
	    --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	          $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	    --block nlc_tile=$(TOP_TILE_GDS) --allow-empty 'fakeregfile_128x64' \
	    --out $@ | tee $(TOP_LOG)/6_gds.log

# Hand-off abstract and timing views, one corner a session
$(TOP_VIEWS) &: $(TOP_HASH)/6_views.sha256
	@mkdir -p $(TOP_LOG)
	for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner $(TOP_OPENROAD) -log $(TOP_LOG)/6_views_$$corner.log \
	        flow/nlc_top/views.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The check reads the placed DEF until the top is finished. TOP_CHECK_STAGE
# set to 6_final reads the final DEF, where routed wires are judged too.
TOP_CHECK_STAGE ?= 3_place
TOP_CHECK_LEFS  := build/nlc_tile/views/nlc_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
TOP_CHECK_ARGS  := --level nlc_top --settings $(TOP_BUILD)/reports/3_place.settings --macro-lef $(TOP_CHECK_LEFS)

.PHONY: top-check-fails
top-check: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb
	python3 scripts/check_floorplan.py $(TOP_CHECK_ARGS) \
	    --stage $(if $(filter 6_final,$(TOP_CHECK_STAGE)),final,place) --def $(TOP_BUILD)/$(TOP_CHECK_STAGE).def

# The bad top holds a fault for every line but the die's, and each of those
# lines must fail.
top-check-fails: $(TOP_BUILD)/3_place.odb
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_floorplan.py $(TOP_CHECK_ARGS) --stage place --def tests/cases/floorplan_bad_top.def \
	    > $(CHECKS_BUILD)/floorplan_bad_top.log 2>&1; \
	    $(call expect_failure,floorplan_bad_top,FAIL  keep-out)
	@for check in "tile slots" "memories" "pin sides" "routing layers" "scan chains"; do \
	    grep -q -- "FAIL  $$check" $(CHECKS_BUILD)/floorplan_bad_top.log || \
	        { echo "floorplan_bad_top: no line 'FAIL  $$check'"; exit 1; }; \
	done
