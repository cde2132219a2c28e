# ============================================================================
# nlc_tile.mk : tile stages from RTL to GDS and hand-off views
# ============================================================================
# Each stage keeps a hash of its inputs' content in build/nlc_tile/hash/ and
# rewrites it only when the content changes, so a stage is redone when what
# it reads changed, not when a file's date moved. A stage that fails leaves
# no database behind, so the next make runs it again.

.DELETE_ON_ERROR:
export FLOW_HOME
TILE_BUILD    := build/nlc_tile
TILE_HASH     := $(TILE_BUILD)/hash
TILE_LOG      := $(TILE_BUILD)/logs
TILE_OPENROAD := FLOW_BLOCK=nlc_tile openroad -no_init -no_splash -threads 4 -exit

TILE_RTL      := rtl/nlc_pkg.sv rtl/nlc_clock_gate.sv rtl/nlc_corrector.sv \
                 rtl/nlc_grad_lane.sv rtl/nlc_tile.sv
TILE_LIBRARY  := flow/lib/platform.tcl flow/lib/stage.tcl flow/nlc_tile/setup.tcl \
                 constraints/nlc_tile.func.sdc

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
TILE_SYNTH_INPUTS     := $(TILE_RTL) flow/synth.tcl flow/clock_gate_map.v flow/lib/platform.tcl
TILE_FLOORPLAN_INPUTS := $(TILE_BUILD)/1_synth.v $(TILE_LIBRARY) flow/lib/pins.tcl \
                         flow/nlc_tile/floorplan.tcl flow/nlc_tile/pdn.tcl flow/scan_replace.tcl
TILE_PLACE_INPUTS     := $(TILE_BUILD)/2_floorplan.odb $(TILE_LIBRARY) flow/place.tcl \
                         flow/scan_stitch.tcl
TILE_CTS_INPUTS       := $(TILE_BUILD)/3_place.odb $(TILE_LIBRARY) flow/cts.tcl flow/nlc_tile/clock.tcl
TILE_ROUTE_INPUTS     := $(TILE_BUILD)/4_cts.odb $(TILE_LIBRARY) flow/route.tcl flow/lib/clock_route.tcl
TILE_ECO_INPUTS       := $(TILE_BUILD)/5_route.odb $(TILE_LIBRARY) flow/eco.tcl flow/lib/clock_route.tcl
TILE_FINISH_INPUTS    := $(TILE_BUILD)/5_eco.odb $(TILE_LIBRARY) flow/finish.tcl
TILE_GDS_INPUTS       := $(TILE_BUILD)/6_final.def flow/nlc_tile/stream_gds.py
TILE_VIEW_INPUTS      := $(TILE_BUILD)/6_final.odb $(TILE_LIBRARY) flow/nlc_tile/views.tcl \
                         constraints/nlc_tile.views.sdc flow/lef_pin_windows.py flow/view_merge.py

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
TILE_VIEWS := $(TILE_BUILD)/views/nlc_tile.lef $(TILE_BUILD)/views/nlc_tile_ss.lib \
              $(TILE_BUILD)/views/nlc_tile_tt.lib $(TILE_BUILD)/views/nlc_tile_ff.lib

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final \
        tile-check tile-check-final
tile-synth:     $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place:     $(TILE_BUILD)/3_place.odb
tile-cts:       $(TILE_BUILD)/4_cts.odb
tile-route:     $(TILE_BUILD)/5_route.odb
tile-eco:       $(TILE_BUILD)/5_eco.odb
tile-final:     $(TILE_BUILD)/6_final.gds $(TILE_VIEWS)

# Content hashes
$(TILE_HASH)/1_synth.sha256:     $(TILE_SYNTH_INPUTS) TILE_FORCE
$(TILE_HASH)/2_floorplan.sha256: $(TILE_FLOORPLAN_INPUTS) TILE_FORCE
$(TILE_HASH)/3_place.sha256:     $(TILE_PLACE_INPUTS) TILE_FORCE
$(TILE_HASH)/4_cts.sha256:       $(TILE_CTS_INPUTS) TILE_FORCE
$(TILE_HASH)/5_route.sha256:     $(TILE_ROUTE_INPUTS) TILE_FORCE
$(TILE_HASH)/5_eco.sha256:       $(TILE_ECO_INPUTS) TILE_FORCE
$(TILE_HASH)/6_final.sha256:     $(TILE_FINISH_INPUTS) TILE_FORCE
$(TILE_HASH)/6_gds.sha256:       $(TILE_GDS_INPUTS) TILE_FORCE
$(TILE_HASH)/6_views.sha256:     $(TILE_VIEW_INPUTS) TILE_FORCE
$(TILE_HASH)/%.sha256:
	@mkdir -p $(@D)
	@sha256sum $(filter-out TILE_FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TILE_FORCE:

# Synthesis
$(TILE_BUILD)/1_synth.v: $(TILE_HASH)/1_synth.sha256
	@mkdir -p $(TILE_LOG)
	SYNTH_TOP=nlc_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_DIR=$(TILE_BUILD) \
	SYNTH_KEEP="nlc_corrector nlc_grad_lane" SYNTH_PERIOD_PS=941 SYNTH_FLAVOURS=L \
	yosys -q -l $(TILE_LOG)/1_synth.log -c flow/synth.tcl

# Floorplan, scan flops, taps, pins and grid
$(TILE_BUILD)/2_floorplan.odb: $(TILE_HASH)/2_floorplan.sha256
	@mkdir -p $(TILE_LOG)
	$(TILE_OPENROAD) -log $(TILE_LOG)/2_floorplan.log flow/nlc_tile/floorplan.tcl

# Global placement, scan chains, repair and detailed placement
$(TILE_BUILD)/3_place.odb: $(TILE_HASH)/3_place.sha256
	@mkdir -p $(TILE_LOG)
	$(TILE_OPENROAD) -log $(TILE_LOG)/3_place.log flow/place.tcl

# Clock tree and repair
$(TILE_BUILD)/4_cts.odb: $(TILE_HASH)/4_cts.sha256
	@mkdir -p $(TILE_LOG)
	$(TILE_OPENROAD) -log $(TILE_LOG)/4_cts.log flow/cts.tcl

# Global and detailed route
$(TILE_BUILD)/5_route.odb: $(TILE_HASH)/5_route.sha256
	@mkdir -p $(TILE_LOG)
	$(TILE_OPENROAD) -log $(TILE_LOG)/5_route.log flow/route.tcl

# Timing repair on the extracted routed tile
$(TILE_BUILD)/5_eco.odb: $(TILE_HASH)/5_eco.sha256
	@mkdir -p $(TILE_LOG)
	$(TILE_OPENROAD) -log $(TILE_LOG)/5_eco.log flow/eco.tcl

# Fill, final database, DEF, netlist and SPEF
$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def &: $(TILE_HASH)/6_final.sha256
	@mkdir -p $(TILE_LOG)
	FINISH_SOURCE=5_eco $(TILE_OPENROAD) -log $(TILE_LOG)/6_final.log flow/finish.tcl

# GDS from the final DEF and the kit's cell layouts
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
$(TILE_BUILD)/6_final.gds: $(TILE_HASH)/6_gds.sha256
	@mkdir -p $(TILE_LOG)
	set -o pipefail; $(PYTHON_EXE) flow/nlc_tile/stream_gds.py --def $(TILE_BUILD)/6_final.def --top nlc_tile \
	    --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	          $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    --out $@ | tee $(TILE_LOG)/6_gds.log

# Hand-off abstract and timing views, one corner a session
$(TILE_VIEWS) &: $(TILE_HASH)/6_views.sha256
	@mkdir -p $(TILE_LOG)
	for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner $(TILE_OPENROAD) -log $(TILE_LOG)/6_views_$$corner.log \
	        flow/nlc_tile/views.tcl || exit 1; \
	done

# Floorplan and scan targets on the placed and on the final tile
tile-check: $(TILE_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --level nlc_tile --stage place \
	    --def $(TILE_BUILD)/3_place.def --settings $(TILE_BUILD)/reports/3_place.settings

tile-check-final: $(TILE_BUILD)/6_final.odb
	python3 scripts/check_floorplan.py --level nlc_tile --stage final \
	    --def $(TILE_BUILD)/6_final.def --settings $(TILE_BUILD)/reports/3_place.settings
