# Release 1.3: the held copy of the last tile's CLIPPED count as a metal-only
# change on release 1.2's final database, from its spare cells

HELD_BUILD := build/lse_held
HELD_SRC := $(HELD_BUILD)/src
HELD_JSON := eco/held/design.json
HELD_PATCHES := $(CLIP_PATCHES) $(sort $(wildcard eco/held/*.patch))

# Patched copy
# Release 1.1's patches first, then release 1.3's, on a copy of the frozen
# sources; remade only when a source or a patch changes in content.
$(eval $(call content_stamp,$(HELD_BUILD)/stamps/src,$(CLIP_BASE) $(HELD_PATCHES)))

$(HELD_SRC)/applied: $(HELD_BUILD)/stamps/src
	rm -rf $(HELD_SRC)
	mkdir -p $(HELD_SRC)
	cp --parents $(CLIP_BASE) $(HELD_SRC)/
	for patch in $(HELD_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(HELD_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-held-src eco-held-bench eco-held-model
eco-held-src: $(HELD_SRC)/applied

# Bench on the patched copy
HELD_BENCH_DIR := $(HELD_BUILD)/bench
HELD_BENCH_SIM := $(HELD_BENCH_DIR)/obj/Vlse_tb
HELD_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(HELD_JSON)"))["files"]))')
HELD_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" +", ",").lstrip("+") for a in json.load(open("$(HELD_JSON)"))["bench"]["plusargs"]))')

$(HELD_BENCH_SIM): $(HELD_SRC)/applied $(HELD_JSON) $(BENCH_RAM)
	@mkdir -p $(HELD_BENCH_DIR)
	$(CLIP_VERILATOR) -Mdir $(HELD_BENCH_DIR)/obj \
	  $(HELD_SRC)/tb/lse_tb.sv $(HELD_RTL) $(BENCH_RAM) $(HELD_SRC)/tb/models/ICGx1_ASAP7_75t_L.v > $(HELD_BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(HELD_BENCH_DIR)/build.log; exit 1; }

eco-held-bench: $(HELD_BENCH_SIM)
	@failed=0; \
	for run in $(HELD_RUNS); do \
	  log=$(HELD_BENCH_DIR)/$${run//[=,]/_}.log; \
	  $(HELD_BENCH_SIM) $$(echo +$$run | sed 's/,/ +/g') +verilator+rand+reset+2 +verilator+seed+7 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-24s %s\n' $$run $$result; \
	done; \
	exit $$failed

eco-held-model: $(HELD_SRC)/applied
	cd $(HELD_SRC) && $(PYTHON) -m pytest -q model

# Synthesis of the patched copy, with release 1.0's script. Its netlist is
# the sign-off's files.synth for release 1.3; the metal change is built by
# hand from spare cells (eco/held/spares.json) and the sign-off's
# equivalence check proves it equal to this netlist.
$(eval $(call content_stamp,$(HELD_BUILD)/stamps/synth,$(HELD_JSON) $(CLIP_BASE) $(HELD_PATCHES) flow/synth.tcl))

$(HELD_BUILD)/synth.v: $(HELD_BUILD)/stamps/synth $(HELD_SRC)/applied
	DESIGN_JSON=$(HELD_JSON) SYNTH_NETLIST=$@ $(YOSYS) -c flow/synth.tcl > $(HELD_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(HELD_BUILD)/synth.log; exit 1; }

# Stages on release 1.2's final database
# No cell is added, removed, resized or moved: the patch only connects spare
# cells, and the route stage only changes wires.
HELD_START := $(SPARE_BUILD)/6_final.odb
HELD_SPARES := eco/held/spares.json
HELD_OPENROAD = openroad -threads $(THREADS) -no_splash -exit
HELD_ROUTE_MODE ?= block

$(HELD_BUILD)/stamps/patch: $(HELD_START) eco/held/patch.py $(HELD_SPARES) FORCE
	@mkdir -p $(HELD_BUILD)/logs
	$(call stage_stamp,)

$(HELD_BUILD)/stamps/route: $(HELD_BUILD)/1_patch.odb $(HELD_BUILD)/1_nets.txt eco/held/route.tcl eco/clip/lib.tcl \
  flow/eco_lib.tcl flow/eco_extract.tcl flow/libraries.tcl $(CONSTRAINTS) FORCE
	$(call stage_stamp,HELD_ROUTE_MODE=$(HELD_ROUTE_MODE))

$(HELD_BUILD)/stamps/check: $(HELD_BUILD)/4_route.odb $(HELD_BUILD)/4_route.spef flow/eco_check.tcl flow/libraries.tcl $(CONSTRAINTS) FORCE
	$(call stage_stamp,)

$(HELD_BUILD)/stamps/final: $(HELD_BUILD)/5_vt.odb flow/final.tcl flow/stream.py flow/final_picture.py flow/libraries.tcl $(CONSTRAINTS) FORCE
	$(call stage_stamp,)

# Connections from the committed list of spares
$(HELD_BUILD)/1_patch.odb $(HELD_BUILD)/1_nets.txt $(HELD_BUILD)/rename.json &: $(HELD_BUILD)/stamps/patch
	openroad -python -no_splash -exit eco/held/patch.py $(HELD_START) $(HELD_BUILD)/1_patch.odb \
	  --spares $(HELD_SPARES) --nets $(HELD_BUILD)/1_nets.txt --report $(HELD_BUILD)/patch.txt \
	  --rename $(HELD_BUILD)/rename.json \
	  > $(HELD_BUILD)/logs/patch.log 2>&1 || { tail -20 $(HELD_BUILD)/logs/patch.log; exit 1; }
	grep "^held patch" $(HELD_BUILD)/logs/patch.log

# Route of the change; HELD_ROUTE_MODE as in eco/held/route.tcl
$(HELD_BUILD)/4_route.odb $(HELD_BUILD)/4_route.spef &: $(HELD_BUILD)/stamps/route
	HELD_BUILD=$(HELD_BUILD) HELD_ROUTE_MODE=$(HELD_ROUTE_MODE) HELD_ROUTE_OUTPUT=$(HELD_BUILD)/4_route.odb THREADS=$(THREADS) \
	  $(HELD_OPENROAD) eco/held/route.tcl > $(HELD_BUILD)/logs/route.log 2>&1 \
	  || { tail -20 $(HELD_BUILD)/logs/route.log; exit 1; }
	grep "^held route\|^clip route\|^eco " $(HELD_BUILD)/logs/route.log
	openroad -python -no_splash -exit flow/slices.py $(HELD_BUILD)/4_route.odb --check

# Route studies beside the release flow, each in its own folder
.PHONY: eco-held-route-study
eco-held-route-study: $(HELD_BUILD)/1_patch.odb $(HELD_BUILD)/1_nets.txt
	@mkdir -p $(HELD_BUILD)/study/$(HELD_ROUTE_MODE)
	cp $(HELD_BUILD)/1_patch.odb $(HELD_BUILD)/1_nets.txt $(HELD_BUILD)/study/$(HELD_ROUTE_MODE)/
	HELD_BUILD=$(HELD_BUILD)/study/$(HELD_ROUTE_MODE) HELD_ROUTE_MODE=$(HELD_ROUTE_MODE) \
	  HELD_ROUTE_OUTPUT=$(HELD_BUILD)/study/$(HELD_ROUTE_MODE)/4_route.odb THREADS=$(THREADS) \
	  $(HELD_OPENROAD) eco/held/route.tcl > $(HELD_BUILD)/study/$(HELD_ROUTE_MODE)/route.log 2>&1 \
	  || { tail -20 $(HELD_BUILD)/study/$(HELD_ROUTE_MODE)/route.log; exit 1; }
	grep "^held route\|^clip route\|^eco " $(HELD_BUILD)/study/$(HELD_ROUTE_MODE)/route.log

# Study (run H3): the touched nets alone routed in a scratch session with
# every other net held as special, their line ends padded by the LEF's
# end-of-line and corner keep-outs, in rounds; output in $(HELD_BUILD)/special
.PHONY: eco-held-special
eco-held-special: $(HELD_BUILD)/1_patch.odb $(HELD_BUILD)/1_nets.txt
	rm -rf $(HELD_BUILD)/special
	mkdir -p $(HELD_BUILD)/special
	cp $(HELD_BUILD)/1_patch.odb $(HELD_BUILD)/special/1_place.odb
	cp $(HELD_BUILD)/1_nets.txt $(HELD_BUILD)/special/1_nets.txt
	THREADS=4 $(PYTHON) eco/held/special/rounds.py $(HELD_BUILD)/special $(HELD_BUILD)/special/keepout 10 4

# Timing of the routed database at each corner and mode. A threshold swap
# would change base layers, so the final stage reads a copy of the route
# stage's database under the swap stage's name.
$(HELD_BUILD)/5_vt.odb $(HELD_BUILD)/held_report.txt &: $(HELD_BUILD)/stamps/check
	@status=0; \
	for corner in ss tt ff; do \
	  for mode in func shift; do \
	    BUILD_DIR=$(HELD_BUILD) ECO_OUTPUT=$(HELD_BUILD)/4_route.odb CORNER=$$corner MODE=$$mode \
	      openroad -threads 1 -no_splash -exit flow/eco_check.tcl > $(HELD_BUILD)/logs/check_$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^eco " $(HELD_BUILD)/logs/check_*.log > $(HELD_BUILD)/held_report.txt; \
	cat $(HELD_BUILD)/held_report.txt; \
	[ $$status -eq 0 ] || exit 1
	cp $(HELD_BUILD)/4_route.odb $(HELD_BUILD)/5_vt.odb

# GDS and the final database, with the frozen flow's final stage
$(HELD_BUILD)/6_final.odb $(HELD_BUILD)/6_final.gds $(HELD_BUILD)/6_final.spef &: $(HELD_BUILD)/stamps/final
	BUILD_DIR=$(HELD_BUILD) SDC=constraints/func.sdc THREADS=$(THREADS) $(HELD_OPENROAD) flow/final.tcl \
	  > $(HELD_BUILD)/logs/final.log 2>&1 || { tail -20 $(HELD_BUILD)/logs/final.log; exit 1; }
	openroad -python -no_splash -exit flow/slices.py $(HELD_BUILD)/6_final.odb --check

# The spares taken, and the layout picture with them marked
$(HELD_BUILD)/used_cells.txt: $(HELD_BUILD)/6_final.odb $(HELD_SPARES) eco/held/used_cells.py
	openroad -python -no_splash -exit eco/held/used_cells.py $(HELD_BUILD)/6_final.odb $(HELD_SPARES) $@

$(HELD_BUILD)/held.png: $(HELD_BUILD)/6_final.gds $(HELD_BUILD)/used_cells.txt eco/clip/picture.py
	klayout -zz -r eco/clip/picture.py -rd layout=$(HELD_BUILD)/6_final.gds -rd boxes=$(HELD_BUILD)/used_cells.txt \
	  -rd properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd output=$@

# The release's build makes every file that its sign-off run reads: the
# patched copy (the design's files, bench and model), its synthesis
# (files.synth) and the final database and GDS
.PHONY: eco-held
eco-held: $(HELD_SRC)/applied $(HELD_BUILD)/synth.v $(HELD_BUILD)/6_final.gds $(HELD_BUILD)/held.png

# Hand-off views of release 1.3, with the frozen flow's view script
HELD_VIEWS_DIR := $(HELD_BUILD)/views

$(HELD_BUILD)/stamps/views: $(HELD_BUILD)/6_final.odb $(HELD_BUILD)/6_final.spef flow/views.tcl $(CONSTRAINTS) FORCE
	$(call stage_stamp,)

$(HELD_BUILD)/views.done: $(HELD_BUILD)/stamps/views
	@mkdir -p $(HELD_VIEWS_DIR)
	@status=0; \
	for view in ss ff netlist; do \
	  BUILD_DIR=$(HELD_BUILD) THREADS=$(THREADS) VIEW=$$view $(HELD_OPENROAD) flow/views.tcl \
	    > $(HELD_BUILD)/logs/views_$$view.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { tail -5 $(HELD_BUILD)/logs/views_*.log; exit 1; }
	cp $(HELD_BUILD)/6_final.gds $(HELD_VIEWS_DIR)/lse.gds
	cp $(HELD_BUILD)/6_final.spef $(HELD_VIEWS_DIR)/lse.spef
	touch $@

.PHONY: eco-held-views
eco-held-views: $(HELD_BUILD)/views.done

# Own checks on release 1.3
# The spare cell check on what is left and its refused copy, and release
# 1.2's checks on release 1.3's RTL, netlist and database.
HELD_CHECKS := eco-held-check eco-held-check-bad held-check-xreset held-check-scan held-check-scan-capture \
  held-check-clock-slew held-check-targets held-check-slices held-check-floorplan held-check-views

.PHONY: eco-held-checks $(HELD_CHECKS)
eco-held-checks:
	@status=0; \
	for check in $(HELD_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

HELD_SPARE_CHECK = $(SPARE_CHECK) $(HELD_BUILD)/6_final.odb --plan $(SPARE_PLAN) --start $(SPARE_START) \
  --used $(HELD_SPARES) --base $(HELD_START)

eco-held-check: $(HELD_BUILD)/6_final.odb $(HELD_START)
	$(HELD_SPARE_CHECK)

# The check must refuse a copy with an unused spare's input floating, and one
# with a used spare's input back on its tie net, each on that rule alone.
eco-held-check-bad: $(HELD_BUILD)/6_final.odb $(HELD_START)
	@mkdir -p $(HELD_BUILD)/logs
	@status=0; \
	for fault in floating:inputs tied:used; do \
	  name=$${fault%%:*}; rule=$${fault##*:}; \
	  openroad -python -no_splash -exit tests/cases/held_spare_bad.py $(HELD_BUILD)/6_final.odb \
	    $(HELD_BUILD)/spare_bad.odb --fault $$name > $(HELD_BUILD)/logs/spare_bad_$$name.log 2>&1 || status=1; \
	  $(SPARE_CHECK) $(HELD_BUILD)/spare_bad.odb --plan $(SPARE_PLAN) --start $(SPARE_START) \
	    --used $(HELD_SPARES) --base $(HELD_START) >> $(HELD_BUILD)/logs/spare_bad_$$name.log 2>&1; result=$$?; \
	  rm -f $(HELD_BUILD)/spare_bad.odb; \
	  verdict=$$(tail -n 1 $(HELD_BUILD)/logs/spare_bad_$$name.log); \
	  if [ $$result -eq 1 ] && [ "$$verdict" = "spare check: FAIL (1 misses: $$rule)" ]; then \
	    echo "eco-held-check-bad: $$name copy refused on $$rule alone"; \
	  else \
	    echo "eco-held-check-bad: FAIL ($$name copy: status $$result, $$verdict)"; status=1; \
	  fi; \
	done; \
	exit $$status

held-check-xreset: $(HELD_BUILD)/synth.v
	$(PYTHON) tests/xreset/run.py --mode rtl --release 1.3 --build build/checks/xreset_held_rtl \
	  $(foreach file,$(CLIP_RTL_CHANGED),--replace $(file)=$(HELD_SRC)/$(file))
	$(PYTHON) tests/xreset/run.py --mode netlist --release 1.3 --netlist $(HELD_BUILD)/synth.v --build build/checks/xreset_held_netlist

# The copy flops keep their spare names in layout, so scan capture pairs
# them with the synthesized register by the patch stage's map
$(eval $(call eco_layout_checks,held,$(HELD_BUILD),$(HELD_BUILD)/synth.v,--rename $(HELD_BUILD)/rename.json))
held-check-scan-capture: $(HELD_BUILD)/rename.json
