# Clock tree, routing and final views of lse

ROUTE_OPENROAD = openroad -threads $(THREADS) -no_splash -exit
ROUTE_ENV = BUILD_DIR=$(LSE_BUILD) SDC=constraints/func.sdc THREADS=$(THREADS)
CONSTRAINTS = $(wildcard constraints/*.sdc)

CTS_INPUTS = $(LSE_BUILD)/2_place.odb flow/cts.tcl flow/cts_shift.tcl $(wildcard flow/clock_balance.tcl flow/scan_order.tcl) flow/libraries.tcl $(CONSTRAINTS)
GROUTE_INPUTS = $(LSE_BUILD)/3_cts.odb flow/groute.tcl flow/libraries.tcl $(CONSTRAINTS)
ROUTE_INPUTS = $(LSE_BUILD)/4_groute.odb flow/route.tcl flow/libraries.tcl $(CONSTRAINTS)
FINAL_INPUTS = $(LSE_BUILD)/4_route.odb flow/final.tcl flow/stream.py flow/final_picture.py \
  flow/libraries.tcl $(CONSTRAINTS)

# Stage stamps, as for placement
$(LSE_BUILD)/stamps/cts: $(CTS_INPUTS) FORCE
	$(call stage_stamp,)

$(LSE_BUILD)/stamps/groute: $(GROUTE_INPUTS) FORCE
	$(call stage_stamp,)

$(LSE_BUILD)/stamps/route: $(ROUTE_INPUTS) FORCE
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

$(LSE_BUILD)/6_final.odb $(LSE_BUILD)/6_final.gds $(LSE_BUILD)/6_final.spef &: $(LSE_BUILD)/stamps/final
	@mkdir -p $(LSE_BUILD)/logs
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/final.tcl > $(LSE_BUILD)/logs/final.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/final.log; exit 1; }

.PHONY: cts groute route final gds check-clock-slew
cts: $(LSE_BUILD)/3_cts.odb
groute: $(LSE_BUILD)/4_groute.odb
route: $(LSE_BUILD)/4_route.odb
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
