# Hand-off views and target checks of lse

VIEWS_DIR = $(LSE_BUILD)/views
VIEWS_OPENROAD = openroad -threads $(THREADS) -no_splash -exit
VIEWS_INPUTS = $(LSE_BUILD)/6_final.odb $(LSE_BUILD)/6_final.spef flow/views.tcl $(wildcard constraints/*.sdc)
VIEWS_ENV = BUILD_DIR=$(LSE_BUILD) THREADS=$(THREADS)

# Stage stamps, as for placement
VIEWS_CORNER_STAMPS = $(LSE_BUILD)/stamps/views_corner_ss $(LSE_BUILD)/stamps/views_corner_ff

$(VIEWS_CORNER_STAMPS): $(LSE_BUILD)/stamps/views_corner_%: $(VIEWS_INPUTS) FORCE
	$(call stage_stamp,$*)

$(LSE_BUILD)/stamps/views_netlist: $(VIEWS_INPUTS) FORCE
	$(call stage_stamp,)

# Timing models, one corner a session
VIEWS_CORNERS = $(foreach corner,ss ff,$(VIEWS_DIR)/lse_$(corner).lib $(VIEWS_DIR)/lse_$(corner)_early.lib)

$(VIEWS_DIR)/lse_%.lib $(VIEWS_DIR)/lse_%_early.lib: $(LSE_BUILD)/stamps/views_corner_%
	@mkdir -p $(LSE_BUILD)/logs
	$(VIEWS_ENV) VIEW=$* $(VIEWS_OPENROAD) flow/views.tcl > $(LSE_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/views_$*.log; exit 1; }

# Netlists, abstract and constraints
VIEWS_NETLIST = $(addprefix $(VIEWS_DIR)/,lse.v lse_pg.v lse.lef lse_func.sdc lse_shift.sdc)

$(VIEWS_NETLIST) &: $(LSE_BUILD)/stamps/views_netlist
	@mkdir -p $(LSE_BUILD)/logs
	$(VIEWS_ENV) VIEW=netlist $(VIEWS_OPENROAD) flow/views.tcl > $(LSE_BUILD)/logs/views_netlist.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/views_netlist.log; exit 1; }

# Layout and parasitics, as the final stage wrote them
$(VIEWS_DIR)/lse.gds: $(LSE_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/lse.spef: $(LSE_BUILD)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

VIEWS = $(VIEWS_DIR)/lse.gds $(VIEWS_DIR)/lse.spef $(VIEWS_NETLIST) $(VIEWS_CORNERS)

.PHONY: views check-views check-targets
views: $(VIEWS)

# Each view against the layout that it came from
# CHECK_VIEWS_DIR points the check at another copy of the views, and
# CHECK_VIEWS_ONLY picks some of layout, netlist, liberty and sdc.
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_VIEWS_ONLY ?= layout,netlist,liberty,sdc
check-views: $(if $(filter $(VIEWS_DIR),$(CHECK_VIEWS_DIR)),$(VIEWS))
	@mkdir -p $(LSE_BUILD)/logs
	openroad -python -no_splash -exit flow/check_views.py --build $(LSE_BUILD) --views $(CHECK_VIEWS_DIR) \
	  --only $(CHECK_VIEWS_ONLY) --threads $(THREADS)

# Utilization, SLVT share and aspect, on TARGETS_ODB within TARGETS_BAND points
TARGETS_ODB ?= $(LSE_BUILD)/6_final.odb
TARGETS_BAND ?= 2
check-targets:
	openroad -python -no_splash -exit flow/check_targets.py $(TARGETS_ODB) --band $(TARGETS_BAND)

# Slack of the scan_en budget at each clock's registers, SS and FF, on the
# hand-off views as the top reads them (the integration notes' table)
.PHONY: report-scan-en
report-scan-en: $(VIEWS)
	@mkdir -p $(LSE_BUILD)/logs
	@status=0; \
	for corner in ss ff; do \
	  VIEWS_DIR=$(VIEWS_DIR) CORNER=$$corner openroad -threads 2 -no_splash -exit flow/scan_en_slack.tcl \
	    > $(LSE_BUILD)/logs/scan_en_$$corner.log 2>&1 || status=1; \
	  grep "^scan_en" $(LSE_BUILD)/logs/scan_en_$$corner.log || tail -5 $(LSE_BUILD)/logs/scan_en_$$corner.log; \
	done; \
	exit $$status
