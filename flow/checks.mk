# ============================================================================
# checks.mk : project checks beside sign-off, and their bad cases
# ============================================================================
# Inputs default to what a whole signoff run of each level leaves behind.
# Any of them can be set on make's command line, and a scan or Vt input may
# also be a database (.odb), from which a netlist is written first. A missing
# input fails its check.

CHECKS_BUILD        := build/checks
CHECKS_SIGNOFF      := build/signoff
CHECKS_TILE_NETLIST ?= $(CHECKS_SIGNOFF)/nlc_tile/layout/final.v
CHECKS_TOP_NETLIST  ?= $(CHECKS_SIGNOFF)/nlc_top/layout/final.v
CHECKS_TILE_SPEF    ?= slow=$(CHECKS_SIGNOFF)/nlc_tile/parasitics/SS.spef \
                       fast=$(CHECKS_SIGNOFF)/nlc_tile/parasitics/FF.spef
CHECKS_TOP_SPEF     ?= slow=$(CHECKS_SIGNOFF)/nlc_top/parasitics/SS.spef \
                       fast=$(CHECKS_SIGNOFF)/nlc_top/parasitics/FF.spef
CHECKS_MEMORY_MODEL := rtl/macros/fakeregfile_128x64.sv

# The reset check reads the final netlists by default. RESET_NETLIST and
# RESET_BLOCK select the synthesized ones, and RESET_RTL=design.json the RTL.
RESET_NETLIST ?= $(CHECKS_TOP_NETLIST)
RESET_BLOCK   ?= $(CHECKS_TILE_NETLIST)
RESET_RTL     ?=

FLAT_INPUTS := --top-netlist $(CHECKS_TOP_NETLIST) --tile-netlist $(CHECKS_TILE_NETLIST) \
               --top-spef $(CHECKS_TOP_SPEF) --tile-spef $(CHECKS_TILE_SPEF)

.PHONY: checks checks-fails \
        check-scan-shift check-scan-shift-tile check-scan-shift-top check-reset-xsim \
        check-flat-timing check-hold-signal check-vt-mix check-ir-split \
        check-scan-shift-fails check-reset-xsim-fails check-flat-timing-fails \
        check-hold-signal-fails check-vt-mix-fails check-ir-split-fails

# The simulations and timing sessions of one check run up to four at once,
# so the checks are meant to run one after another, not under make -j.
checks: check-scan-shift check-reset-xsim check-flat-timing check-hold-signal check-vt-mix check-ir-split \
        check-lef

checks-fails: check-scan-shift-fails check-reset-xsim-fails check-flat-timing-fails \
              check-hold-signal-fails check-vt-mix-fails check-ir-split-fails check-lef-fails

# ============================================================================
# Checks
# ============================================================================
check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile:
	python3 scripts/scan_shift_sim.py --top nlc_tile --chains 4 \
	    --netlist $(CHECKS_TILE_NETLIST) --out $(CHECKS_BUILD)/scan_shift_tile

check-scan-shift-top:
	python3 scripts/scan_shift_sim.py --top nlc_top --chains 37 \
	    --netlist $(CHECKS_TOP_NETLIST) --block $(CHECKS_TILE_NETLIST) \
	    --model $(CHECKS_MEMORY_MODEL) --out $(CHECKS_BUILD)/scan_shift_top

check-reset-xsim:
	python3 scripts/reset_xsim.py $(if $(RESET_RTL),--rtl $(RESET_RTL),--netlist $(RESET_NETLIST) \
	    --block $(RESET_BLOCK)) --model $(CHECKS_MEMORY_MODEL) --out $(CHECKS_BUILD)/reset_xsim

check-flat-timing:
	python3 scripts/flat_timing.py $(FLAT_INPUTS) --out $(CHECKS_BUILD)/flat_timing

check-hold-signal:
	python3 scripts/flat_timing.py --report hold_signal --modes func $(FLAT_INPUTS) \
	    --out $(CHECKS_BUILD)/hold_signal

check-vt-mix:
	python3 scripts/vt_mix.py --netlist $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) \
	    --out $(CHECKS_BUILD)/vt_mix

check-ir-split:
	python3 scripts/ir_split.py --tile-report $(CHECKS_SIGNOFF)/nlc_tile/report.json \
	    --top-report $(CHECKS_SIGNOFF)/nlc_top/report.json

# ============================================================================
# Bad cases
# ============================================================================
# Each check must find a miss in its bad input (exit status 1, where 2 means
# that it could not run), and the line that names that miss is looked for.
expect_failure = status=$$?; cat $(CHECKS_BUILD)/$(1).log; \
    if [ $$status -ne 1 ]; then echo "$(1): exit status $$status, expected 1"; exit 1; fi; \
    if ! grep -q -- '$(2)' $(CHECKS_BUILD)/$(1).log; then echo "$(1): no line '$(2)'"; exit 1; fi; \
    echo "$(1): failed as expected"

check-scan-shift-fails:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/scan_shift_sim.py --top scan_shift_bad --chains 2 --netlist tests/cases/scan_shift_bad.v \
	    --out $(CHECKS_BUILD)/scan_shift_bad > $(CHECKS_BUILD)/scan_shift_bad.log 2>&1; \
	    $(call expect_failure,scan_shift_bad,FAIL  chain  1)

check-reset-xsim-fails:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/reset_xsim.py --netlist tests/cases/reset_xsim_bad.v --model $(CHECKS_MEMORY_MODEL) \
	    --out $(CHECKS_BUILD)/reset_xsim_bad > $(CHECKS_BUILD)/reset_xsim_bad.log 2>&1; \
	    $(call expect_failure,reset_xsim_bad,FAIL  out_valid)

check-flat-timing-fails:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/flat_timing.py --modes func --corners slow \
	    --top-netlist $(CHECKS_TOP_NETLIST) --tile-netlist $(CHECKS_TILE_NETLIST) \
	    --top-spef $(CHECKS_TOP_SPEF) --tile-spef tests/cases/flat_timing_bad_tile.spef \
	    --out $(CHECKS_BUILD)/flat_timing_bad > $(CHECKS_BUILD)/flat_timing_bad.log 2>&1; \
	    $(call expect_failure,flat_timing_bad,FAIL  parasitics)
	python3 scripts/flat_timing.py --modes func shift --corners slow \
	    --sdc shift=tests/cases/flat_shift_port_case.sdc $(FLAT_INPUTS) \
	    --out $(CHECKS_BUILD)/flat_timing_shift_bad > $(CHECKS_BUILD)/flat_timing_shift_bad.log 2>&1; \
	    $(call expect_failure,flat_timing_shift_bad,FAIL  clocked shift slow)

check-hold-signal-fails:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/flat_timing.py --report hold_signal --modes func --corners slow \
	    --sdc func=tests/cases/hold_signal_bad.sdc $(FLAT_INPUTS) \
	    --out $(CHECKS_BUILD)/hold_signal_bad > $(CHECKS_BUILD)/hold_signal_bad.log 2>&1; \
	    $(call expect_failure,hold_signal_bad,FAIL  g_tile)

check-vt-mix-fails:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/vt_mix.py --netlist tests/cases/vt_mix_bad.v --out $(CHECKS_BUILD)/vt_mix_bad \
	    > $(CHECKS_BUILD)/vt_mix_bad.log 2>&1; \
	    $(call expect_failure,vt_mix_bad,FAIL  slvt_share)

check-ir-split-fails:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/ir_split.py --tile-report tests/cases/ir_split_bad_tile.json \
	    --top-report tests/cases/ir_split_bad_top.json > $(CHECKS_BUILD)/ir_split_bad.log 2>&1; \
	    $(call expect_failure,ir_split_bad,FAIL  VDD)

# ============================================================================
# Abstract pin access
# ============================================================================
# Every signal pin of both abstracts must be free of its own layer's
# obstruction and open to the die edge, and every routing layer blocked
# elsewhere up to the die edge.
LEF_TECH := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: check-lef check-lef-fails
check-lef: build/nlc_tile/views/nlc_tile.lef build/nlc_top/views/nlc_top.lef
	python3 scripts/check_lef_pins.py --tech $(LEF_TECH) $^

check-lef-fails:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_lef_pins.py --tech $(LEF_TECH) tests/cases/lef_pins_bad.lef \
	    > $(CHECKS_BUILD)/lef_pins_bad.log 2>&1; \
	    $(call expect_failure,lef_pins_bad,FAIL  covered      covered_in)
	@for miss in "spacing      tight_out" "unreachable  buried_out" "open         M4"; do \
	    grep -q -- "FAIL  $$miss" $(CHECKS_BUILD)/lef_pins_bad.log || \
	        { echo "lef_pins_bad: no line 'FAIL  $$miss'"; exit 1; }; \
	done

# ============================================================================
# Formal proofs of the surviving mutants
# ============================================================================
# Each proof patches a copy of one unit with its mutant and proves the miter
# of original and copy. The same miters must fail on the patches in
# tests/cases, which are not equivalent. A proof that is not PASS, or a bad
# case that ends in anything but FAIL, fails the target.
FORMAL_BUILD  ?= build/formal
FORMAL_PROOFS := corrector:nlc_corrector:mutant_3 \
                 grad_lane:nlc_grad_lane:mutant_29 \
                 delay_buffer:nlc_delay_buffer:mutant_15

.PHONY: formal

formal:
	@status=0; mkdir -p $(FORMAL_BUILD)/bad; \
	for proof in $(FORMAL_PROOFS); do \
	    IFS=: read name unit mutant <<< "$$proof"; \
	    cp rtl/$$unit.sv $(FORMAL_BUILD)/$${unit}_mutant.sv; \
	    patch -s $(FORMAL_BUILD)/$${unit}_mutant.sv formal/$$mutant.patch || exit 1; \
	    FORMAL_BUILD=$(FORMAL_BUILD) sby -f -d $(FORMAL_BUILD)/$$name formal/$$name.sby prove \
	        > $(FORMAL_BUILD)/$$name.log 2>&1; \
	    verdict=$$(cut -d' ' -f1 $(FORMAL_BUILD)/$$name/status 2>/dev/null); \
	    if [ "$$verdict" = PASS ]; then echo "PASS  $$name  $$mutant"; \
	    else echo "FAIL  $$name  $$mutant: $${verdict:-no status}"; status=1; fi; \
	    cp rtl/$$unit.sv $(FORMAL_BUILD)/bad/$${unit}_mutant.sv; \
	    patch -s $(FORMAL_BUILD)/bad/$${unit}_mutant.sv tests/cases/formal_bad_$$name.patch || exit 1; \
	    FORMAL_BUILD=$(FORMAL_BUILD)/bad sby -f -d $(FORMAL_BUILD)/bad/$$name formal/$$name.sby bad \
	        > $(FORMAL_BUILD)/bad/$$name.log 2>&1; \
	    verdict=$$(cut -d' ' -f1 $(FORMAL_BUILD)/bad/$$name/status 2>/dev/null); \
	    if [ "$$verdict" = FAIL ]; then echo "PASS  $$name  bad case ended in FAIL, as expected"; \
	    else echo "FAIL  $$name  bad case: $${verdict:-no status}, expected FAIL"; status=1; fi; \
	done; \
	exit $$status

# ============================================================================
# Fast view merge
# ============================================================================
# flow/view_merge.py on a cut of the tile's two fast-corner models: the
# merged view takes hold_in's checks from the checks model and y_valid_out's
# clock-to-output table from the arcs model. A pair that differs in more
# than its numbers must stop the merge.
.PHONY: check-view-merge
check-view-merge:
	@mkdir -p $(CHECKS_BUILD)
	python3 flow/view_merge.py --checks tests/cases/view_merge_checks.lib --arcs tests/cases/view_merge_arcs.lib \
	    --name nlc_tile_ff --out $(CHECKS_BUILD)/view_merge.lib
	@grep -q 'values("75.36410")' $(CHECKS_BUILD)/view_merge.lib || \
	    { echo "view merge: hold_in's hold check is not the checks model's"; exit 1; }
	@grep -q 'values("219.31326,' $(CHECKS_BUILD)/view_merge.lib || \
	    { echo "view merge: y_valid_out's clock-to-output table is not the arcs model's"; exit 1; }
	@grep -q '^library (nlc_tile_ff)' $(CHECKS_BUILD)/view_merge.lib || \
	    { echo "view merge: the library is not named nlc_tile_ff"; exit 1; }
	sed 's/timing_type : hold_rising;/timing_type : setup_rising;/' tests/cases/view_merge_arcs.lib \
	    > $(CHECKS_BUILD)/view_merge_bad.lib
	python3 flow/view_merge.py --checks tests/cases/view_merge_checks.lib --arcs $(CHECKS_BUILD)/view_merge_bad.lib \
	    --name nlc_tile_ff --out $(CHECKS_BUILD)/view_merge_bad_out.lib > $(CHECKS_BUILD)/view_merge_bad.log 2>&1; \
	    $(call expect_failure,view_merge_bad,FAIL  line)
	@echo "view merge: PASS"
