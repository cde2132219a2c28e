# ============================================================================
# Makefile : Markethill-NLC build, checks and sign-off
# ============================================================================
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test vectors top-function tile-function bench-depth2 bench-depth2-fails tile-early top-early \
        check-floorplan check-floorplan-fails signoff handoff top-picture clean

all: tile-place top-place

include flow/nlc_tile.mk
include flow/nlc_top.mk
include flow/checks.mk

# ============================================================================
# Landing checks
# ============================================================================
test:
	python3 scripts/ci_steps.py

VECTORS ?= tests/cases

vectors:
	python3 model/make_cases.py --directory $(VECTORS)
	NLC_ORDER2_DEPTH=2 python3 model/make_cases.py --directory $(VECTORS)/depth2 outputs adaptation

top-function:
	signoff run signoff/nlc_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function

tile-function:
	signoff run signoff/nlc_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_tile_function

# The testbench at ORDER2_DEPTH 2 on its committed vectors, with the RTL taken
# from BENCH_DEPTH2_RTL. Each run must end with its pass line, because the
# testbench finishes with exit status 0 whether it passes or not.
BENCH_DEPTH2       ?= build/bench_depth2
BENCH_DEPTH2_RTL   ?= rtl
BENCH_DEPTH2_CASES := outputs adaptation

bench-depth2: $(foreach name,$(BENCH_DEPTH2_CASES),tests/cases/depth2/$(name)_smp.txt tests/cases/depth2/$(name)_ring.txt)
	@mkdir -p $(BENCH_DEPTH2)
	@sources=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1; \
	iverilog -g2012 -DNLC_ORDER2_DEPTH=2 -P nlc_top_tb.ORDER2_DEPTH=2 -s nlc_top_tb -o $(BENCH_DEPTH2)/nlc_top_tb.vvp \
	    $$(echo $$sources | sed 's#rtl/#$(BENCH_DEPTH2_RTL)/#g') $(BENCH_DEPTH2_RTL)/macros/fakeregfile_128x64.sv \
	    tb/nlc_top_tb.sv > $(BENCH_DEPTH2)/iverilog.log 2>&1 || { cat $(BENCH_DEPTH2)/iverilog.log; exit 1; }
	@status=0; for name in $(BENCH_DEPTH2_CASES); do \
	    log=$(BENCH_DEPTH2)/$$name.log; \
	    vvp -n $(BENCH_DEPTH2)/nlc_top_tb.vvp +test=depth2/$$name +period_ns=0.941 > $$log 2>&1; \
	    code=$$?; \
	    cat $$log; \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log; then echo "PASS  depth2/$$name"; \
	    else echo "FAIL  depth2/$$name: exit status $$code, log in $$log"; status=1; fi; \
	done; \
	exit $$status

# Bad case: the depth-2 bench on nlc_top with its tiles left at their default
# depth, which must fail on the outputs and on the adapted taps.
BENCH_DEPTH2_BAD := build/bench_depth2_bad

bench-depth2-fails:
	@rm -rf $(BENCH_DEPTH2_BAD) && mkdir -p $(BENCH_DEPTH2_BAD) && cp -r rtl $(BENCH_DEPTH2_BAD)/rtl
	@patch -s -d $(BENCH_DEPTH2_BAD) -p1 < tests/cases/bench_depth2_bad_top.patch
	@$(MAKE) --no-print-directory bench-depth2 BENCH_DEPTH2_RTL=$(BENCH_DEPTH2_BAD)/rtl \
	    BENCH_DEPTH2=$(BENCH_DEPTH2_BAD) > $(BENCH_DEPTH2_BAD)/bench.log 2>&1; \
	status=$$?; grep "^FAIL\|^PASS\|mismatches" $(BENCH_DEPTH2_BAD)/bench.log; \
	if [ $$status -eq 0 ]; then echo "bench-depth2-fails: the bad case passed"; exit 1; fi; \
	for name in $(BENCH_DEPTH2_CASES); do \
	    grep -q "^FAIL  depth2/$$name" $(BENCH_DEPTH2_BAD)/bench.log || \
	        { echo "bench-depth2-fails: no failure of depth2/$$name"; exit 1; }; \
	done; \
	echo "bench-depth2-fails: failed as expected"

tile-early: build/nlc_tile/3_place.odb
	signoff run signoff/nlc_tile.toml --early build/nlc_tile/3_place.odb --out build/signoff/ci_tile_early

top-early: build/nlc_top/1_synth.v
	signoff run signoff/nlc_top.toml --early build/nlc_top/1_synth.v --out build/signoff/ci_top_early

check-floorplan: tile-check

check-floorplan-fails: build/nlc_tile/3_place.odb
	python3 scripts/check_floorplan.py --level nlc_tile --stage place \
	    --def tests/cases/floorplan_bad_tile.def --settings build/nlc_tile/reports/3_place.settings; \
	test $$? -eq 1
	python3 scripts/check_floorplan.py --level nlc_tile --stage final \
	    --def tests/cases/floorplan_bad_tile.def --settings build/nlc_tile/reports/3_place.settings \
	    | grep -q "^FAIL  utilization"

# ============================================================================
# Sign-off
# ============================================================================
# Each level's run may end OPEN on its pending rows. Every step runs even when
# one before it fails, so that one miss does not hide the others, and the
# target fails at the end if any step did: the project's own checks run on
# what sign-off left behind. Each level's run keeps its exit status in a file
# beside its report, so that with `make -j2 signoff` the tile's run goes on
# while the top is still being built. The top's run reads the tile's report
# (its levels check and the tiles' power), which the tile's run empties when
# it starts, so the top's run waits for it.
.PHONY: signoff-tile-run signoff-top-run
signoff-tile-run: tile-final
	@mkdir -p build/signoff
	@signoff run signoff/nlc_tile.toml --out build/signoff/nlc_tile; echo $$? > build/signoff/nlc_tile.status

signoff-top-run: top-final signoff-tile-run
	@mkdir -p build/signoff
	@signoff run signoff/nlc_top.toml --out build/signoff/nlc_top; echo $$? > build/signoff/nlc_top.status

signoff: signoff-tile-run signoff-top-run
	@status=0; \
	for level in nlc_tile nlc_top; do \
	    test "$$(cat build/signoff/$$level.status 2>/dev/null)" = 0 || \
	        { echo "make signoff: signoff run of $$level did not end with exit 0"; status=1; }; \
	done; \
	$(MAKE) -j1 --no-print-directory -k checks tile-check-final top-check TOP_CHECK_STAGE=6_final || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step above failed"; fi; \
	exit $$status

# ============================================================================
# Hand-off
# ============================================================================
# Both levels' hand-off views in one folder, named as the integration notes
# list them: GDS, abstract LEF, Liberty and SPEF for each corner, the final
# netlist, the constraints of both modes (func, shift) resolved on the final
# layout, and the run record.
HANDOFF       := build/handoff
HANDOFF_MODES := func shift
HANDOFF_SDC   := $(foreach level,nlc_tile nlc_top,$(foreach mode,$(HANDOFF_MODES),build/$(level)/views/$(level).$(mode).sdc))

# The mode constraints call sign-off's port budget procedures, which a chip
# team does not have. Each mode is read on the final database with the slow
# corner SPEF and written back with the values that those procedures chose.
build/nlc_tile/views/nlc_tile.%.sdc: build/nlc_tile/6_final.odb constraints/nlc_tile.%.sdc flow/handoff_sdc.tcl \
                                     $(TILE_LIBRARY)
	HANDOFF_MODE=$* $(TILE_OPENROAD) -log $(TILE_LOG)/6_sdc_$*.log flow/handoff_sdc.tcl

build/nlc_top/views/nlc_top.%.sdc: build/nlc_top/6_final.odb constraints/nlc_top.%.sdc flow/handoff_sdc.tcl \
                                   $(TOP_LIBRARY) $(TOP_TILE_VIEWS)
	HANDOFF_MODE=$* $(TOP_OPENROAD) -log $(TOP_LOG)/6_sdc_$*.log flow/handoff_sdc.tcl

handoff: tile-final top-final $(HANDOFF_SDC)
	@set -e; mkdir -p $(HANDOFF); for level in nlc_tile nlc_top; do \
	    cp build/$$level/6_final.gds $(HANDOFF)/$$level.gds; \
	    cp build/$$level/6_final.v $(HANDOFF)/$$level.v; \
	    cp build/$$level/views/$$level.lef $(HANDOFF)/; \
	    for corner in ss tt ff; do \
	        test -s build/$$level/views/$$level\_$$corner.lib; test -s build/$$level/views/$$level\_$$corner.spef; \
	        cp build/$$level/views/$$level\_$$corner.lib build/$$level/views/$$level\_$$corner.spef $(HANDOFF)/; \
	    done; \
	    for mode in $(HANDOFF_MODES); do \
	        test -s build/$$level/views/$$level.$$mode.sdc; \
	        cp build/$$level/views/$$level.$$mode.sdc $(HANDOFF)/; \
	    done; \
	done; \
	cp runs/runs.csv runs/signoff.csv $(HANDOFF)/; \
	echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# README picture of the routed top, drawn by unit
top-picture: build/nlc_top/6_final.odb
	$(PYTHON_EXE) scripts/top_picture.py build/nlc_top/6_final.odb runs/top_final.png

clean:
	rm -rf build/nlc_tile build/nlc_top build/signoff build/handoff
