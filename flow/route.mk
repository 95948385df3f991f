# Clock tree, routing and final views of lse

ROUTE_OPENROAD = openroad -threads $(THREADS) -no_splash -exit
ROUTE_ENV = BUILD_DIR=$(LSE_BUILD) SDC=constraints/func.sdc THREADS=$(THREADS)
CONSTRAINTS = $(wildcard constraints/*.sdc)

CTS_INPUTS = $(LSE_BUILD)/2_place.odb flow/cts.tcl flow/cts_shift.tcl $(wildcard flow/clock_balance.tcl flow/scan_order.tcl) flow/libraries.tcl $(CONSTRAINTS)
GROUTE_INPUTS = $(LSE_BUILD)/3_cts.odb flow/groute.tcl flow/libraries.tcl $(CONSTRAINTS)
ROUTE_INPUTS = $(LSE_BUILD)/4_groute.odb flow/route.tcl flow/libraries.tcl $(CONSTRAINTS)
ECO_INPUTS = $(LSE_BUILD)/4_route.odb flow/eco_shift.tcl flow/eco.tcl flow/eco_lib.tcl flow/eco_extract.tcl \
  flow/eco_check.tcl flow/libraries.tcl $(CONSTRAINTS)
VT_INPUTS = $(LSE_BUILD)/5_eco.odb $(LSE_BUILD)/5_eco.spef flow/eco_vt.tcl flow/eco_vt_shift.tcl \
  flow/eco_vt_lib.tcl flow/eco_lib.tcl flow/eco_extract.tcl flow/eco_check.tcl flow/libraries.tcl $(CONSTRAINTS)
FINAL_INPUTS = $(LSE_BUILD)/5_vt.odb flow/final.tcl flow/stream.py flow/final_picture.py \
  flow/libraries.tcl $(CONSTRAINTS)

# Stage stamps, as for placement
$(LSE_BUILD)/stamps/cts: $(CTS_INPUTS) FORCE
	$(call stage_stamp,)

$(LSE_BUILD)/stamps/groute: $(GROUTE_INPUTS) FORCE
	$(call stage_stamp,)

$(LSE_BUILD)/stamps/route: $(ROUTE_INPUTS) FORCE
	$(call stage_stamp,)

$(LSE_BUILD)/stamps/eco: $(ECO_INPUTS) FORCE
	$(call stage_stamp,)

$(LSE_BUILD)/stamps/vt: $(VT_INPUTS) FORCE
	$(call stage_stamp,)

$(LSE_BUILD)/stamps/final: $(FINAL_INPUTS) FORCE
	$(call stage_stamp,)

# Stages
$(LSE_BUILD)/3_cts.odb: $(LSE_BUILD)/stamps/cts
	@mkdir -p $(LSE_BUILD)/logs
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/cts.tcl > $(LSE_BUILD)/logs/cts.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/cts.log; exit 1; }
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/cts_shift.tcl > $(LSE_BUILD)/logs/cts_shift.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/cts_shift.log; exit 1; }

$(LSE_BUILD)/4_groute.odb: $(LSE_BUILD)/stamps/groute
	@mkdir -p $(LSE_BUILD)/logs
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/groute.tcl > $(LSE_BUILD)/logs/groute.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/groute.log; exit 1; }

$(LSE_BUILD)/4_route.odb: $(LSE_BUILD)/stamps/route
	@mkdir -p $(LSE_BUILD)/logs
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/route.tcl > $(LSE_BUILD)/logs/route.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/route.log; exit 1; }

# Post-route ECO: shift-mode hold, then slew, setup and func hold with the
# incremental routes (flow/eco.tcl says why in two sessions). The slice check
# must still pass on the result, and each corner and mode is then timed in a
# session of its own, as the sign-off times them; eco_report.txt collects the
# figures. Misses left over do not stop the flow: the sign-off judges them.
ECO_CHECK = BUILD_DIR=$(LSE_BUILD) openroad -threads 1 -no_splash -exit flow/eco_check.tcl

# Each corner and mode of a stage database in a session of its own, then
# the stage's summary lines: $(1) database, $(2) log prefix, $(3) the
# stage's own logs, $(4) report
define eco_checks
	@status=0; \
	for corner in ss tt ff; do \
	  for mode in func shift; do \
	    ECO_OUTPUT=$(LSE_BUILD)/$(1).odb CORNER=$$corner MODE=$$mode $(ECO_CHECK) \
	      > $(LSE_BUILD)/logs/$(2)_$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^eco \|^vt " $(addprefix $(LSE_BUILD)/logs/,$(3)) \
	  $(LSE_BUILD)/logs/$(2)_*.log > $(LSE_BUILD)/$(4); \
	cat $(LSE_BUILD)/$(4); \
	exit $$status
endef

$(LSE_BUILD)/5_eco.odb $(LSE_BUILD)/5_eco.spef &: $(LSE_BUILD)/stamps/eco
	@mkdir -p $(LSE_BUILD)/logs
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/eco_shift.tcl > $(LSE_BUILD)/logs/eco_shift.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/eco_shift.log; exit 1; }
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/eco.tcl > $(LSE_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/eco.log; exit 1; }
	openroad -python -no_splash -exit flow/slices.py $(LSE_BUILD)/5_eco.odb --check
	$(call eco_checks,5_eco,eco_check,eco_shift.log eco.log,eco_report.txt)

# Threshold swap: setup paths of the routed database get SLVT cells of the
# same footprint, no wire moves (flow/eco_vt.tcl says why), then shift hold
# is guarded and the slice check and the six timing sessions run again.
$(LSE_BUILD)/5_vt.odb $(LSE_BUILD)/5_vt.spef &: $(LSE_BUILD)/stamps/vt
	@mkdir -p $(LSE_BUILD)/logs
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/eco_vt.tcl > $(LSE_BUILD)/logs/vt.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/vt.log; exit 1; }
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/eco_vt_shift.tcl > $(LSE_BUILD)/logs/vt_shift.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/vt_shift.log; exit 1; }
	openroad -python -no_splash -exit flow/slices.py $(LSE_BUILD)/5_vt.odb --check
	$(call eco_checks,5_vt,vt_check,vt.log vt_shift.log,vt_report.txt)

$(LSE_BUILD)/6_final.odb $(LSE_BUILD)/6_final.gds $(LSE_BUILD)/6_final.spef &: $(LSE_BUILD)/stamps/final
	@mkdir -p $(LSE_BUILD)/logs
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/final.tcl > $(LSE_BUILD)/logs/final.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/final.log; exit 1; }

.PHONY: cts groute route eco vt final gds check-clock-slew
cts: $(LSE_BUILD)/3_cts.odb
groute: $(LSE_BUILD)/4_groute.odb
route: $(LSE_BUILD)/4_route.odb
eco: $(LSE_BUILD)/5_eco.odb
vt: $(LSE_BUILD)/5_vt.odb
final gds: $(LSE_BUILD)/6_final.gds

# Clock-path slew at every tree pin, each mode at SS, TT and FF
# Both modes run before the result is judged, so one report lists every miss.
check-clock-slew: $(LSE_BUILD)/6_final.odb $(LSE_BUILD)/6_final.spef
	@status=0; \
	for mode in func shift; do \
	  BUILD_DIR=$(LSE_BUILD) MODE=$$mode $(ROUTE_OPENROAD) flow/clock_slew.tcl \
	    > $(LSE_BUILD)/logs/clock_slew_$$mode.log 2>&1 || status=1; \
	  grep -A 10000 "^clock tree pins" $(LSE_BUILD)/logs/clock_slew_$$mode.log \
	    || tail -5 $(LSE_BUILD)/logs/clock_slew_$$mode.log; \
	done; \
	exit $$status
