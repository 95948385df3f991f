# Gableroof-LSE build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/config.mk
export THREADS
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage
# is redone after a real edit and not after a checkout or a touch.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: help FORCE
FORCE:

help:
	@echo "make test       CI checks: model tests, bench, flow through placement, early sign-off, floorplan check"
	@echo "make bench      every bench run on the RTL in Verilator"
	@echo "make synth      synthesis to $(BUILD)/synth.v"
	@echo "make floorplan  $(BUILD)/1_floorplan.odb"
	@echo "make place      $(BUILD)/2_place.odb"
	@echo "make signoff    full rebuild to GDS and the sign-off run with the project's own checks"

include $(wildcard tb/bench.mk flow/synth.mk flow/phys.mk flow/route.mk flow/checks.mk flow/views.mk eco/clip/eco.mk eco/spare/eco.mk eco/held/eco.mk eco/held/probes.mk)

# Documents
DOCS := $(wildcard doc/*.rst runs/*.rst)

.PHONY: docs
docs:
	@mkdir -p build/doc
	@for doc in $(DOCS); do \
	  $(PYTHON) -m docutils --halt=warning $$doc build/doc/$$(basename $$doc .rst).html || exit 1; \
	done

# Slice acceptance on the final database
.PHONY: check-slices
check-slices: $(BUILD)/6_final.odb
	openroad -python -no_splash -exit flow/slices.py $(BUILD)/6_final.odb --check

# Sign-off inputs
# Every file that a release's sign-off run reads is made by the build targets
# of that release and of those before it, or is committed (a dry run of make,
# about a second).
.PHONY: check-signoff-inputs
check-signoff-inputs:
	$(PYTHON) tests/signoff_inputs/run.py

# Sign-off
# The four releases are built in turn, each on the final database of the one
# before it. Once a release's views exist, its sign-off run and the project's
# own checks of what the command does not cover start in the background,
# while the next release builds. One sign-off run goes at a time: a run
# starts when the one before it has ended, since three side by side beside a
# whole-block route went over the machine's 47 GiB (run R13). Every step that
# can run does, and the target fails if any step failed or any sign-off run
# gave less than SIGNOFF PASS. Each step's start and end go into
# build/signoff/times.txt. First, a dry run of make checks that each
# release's build makes every file that its sign-off run reads.
SIGNOFF_RELEASES := lse lse_clip lse_spare lse_held
SIGNOFF_TIMES := build/signoff/times.txt

# Each release is signed off with the release bars (no pending row, the
# record of runs/signoff.csv met); SIGNOFF_FLAGS= runs without them.
SIGNOFF_FLAGS ?= --release

# Cores
# Beside a build, whose detailed route keeps about nine cores busy at
# THREADS=12, a sign-off run gets a third of THREADS and the own checks four
# threads. A sign-off run that starts once every build has ended gets
# THREADS, as the last one always does.
SIGNOFF_JOBS ?= $(shell echo $$(( ($(THREADS) + 2) / 3 )))
SIGNOFF_LAST_JOBS ?= $(THREADS)
SIGNOFF_CHECK_THREADS ?= 4

# Steps of each release
OWN_CHECKS := check-xreset check-scan check-scan-capture check-clock-slew check-targets check-slices \
  check-floorplan check-views check-mutant-room check-mutant-select
SIGNOFF_BUILD_lse := gds views
SIGNOFF_BUILD_lse_clip := eco-clip eco-clip-views
SIGNOFF_BUILD_lse_spare := eco-spare eco-spare-views
SIGNOFF_BUILD_lse_held := eco-held eco-held-views
SIGNOFF_CHECKS_lse := $(OWN_CHECKS)
SIGNOFF_CHECKS_lse_clip := eco-clip-checks
SIGNOFF_CHECKS_lse_spare := eco-spare-checks
SIGNOFF_CHECKS_lse_held := eco-held-checks

# Stamps of each release
# Two makes that rewrite one stamp at once fail, so a build is given the
# stamps of the releases before it as old files (make -o) and leaves them to
# those releases' own checks. The own checks of one release wait for those of
# the release before.
SIGNOFF_STAMPS_lse := $(LSE_BUILD)/synth.inputs $(LSE_BUILD)/stamps/*
SIGNOFF_STAMPS_lse_clip := $(CLIP_BUILD)/stamps/*
SIGNOFF_STAMPS_lse_spare := $(SPARE_BUILD)/stamps/*
SIGNOFF_STAMPS_lse_held := $(HELD_BUILD)/stamps/*

# The recipe names make through this variable, not as $(MAKE), so that
# make -n prints it and starts no build or sign-off run.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

signoff_release = release_steps $(1) '$(SIGNOFF_BUILD_$(1))' '$(SIGNOFF_CHECKS_$(1))' '$(SIGNOFF_STAMPS_$(1))' \
  $(if $(filter $(1),$(lastword $(SIGNOFF_RELEASES))),$(SIGNOFF_LAST_JOBS),$(SIGNOFF_JOBS));

.PHONY: signoff
signoff:
	@mkdir -p build/signoff; \
	rm -f $(SIGNOFF_TIMES) build/signoff/builds.done $(foreach release,$(SIGNOFF_RELEASES),build/signoff/$(release).log build/signoff/$(release).checks.log); \
	status=0; built=; broken=; chain=; verdicts=; background=; begin=$$(date -u '+%F %T'); \
	record() { \
	  printf '%s  %s  %6d s  %-4s  %s\n' "$$1" "$$(date -u '+%F %T')" $$2 $$3 "$$4" >> $(SIGNOFF_TIMES); \
	}; \
	step() { \
	  local name=$$1 start=$$(date -u '+%F %T') seconds=$$SECONDS result; \
	  shift; \
	  "$$@"; \
	  result=$$?; \
	  record "$$start" $$((SECONDS - seconds)) $$([ $$result -eq 0 ] && echo pass || echo FAIL) "$$name"; \
	  return $$result; \
	}; \
	verdict() { \
	  signoff run signoff/$$1.toml $(SIGNOFF_FLAGS) -j $$2 --out build/signoff/$$1 > build/signoff/$$1.log 2>&1 \
	    && tail -n 1 build/signoff/$$1.log | grep -q '^SIGNOFF PASS'; \
	}; \
	queued_verdict() { \
	  local name=$$1 cores=$$2 previous=$$3; \
	  while [ -n "$$previous" ] && kill -0 $$previous 2>/dev/null; do sleep 10; done; \
	  [ -e build/signoff/builds.done ] && cores=$(SIGNOFF_LAST_JOBS); \
	  step "$$name sign-off (-j $$cores)" verdict $$name $$cores; \
	}; \
	own_checks() { \
	  local release=$$1 previous=$$2 check result=0; \
	  shift 2; \
	  while [ -n "$$previous" ] && kill -0 $$previous 2>/dev/null; do sleep 10; done; \
	  for check in "$$@"; do \
	    step "$$release $$check" $(SIGNOFF_MAKE) THREADS=$(SIGNOFF_CHECK_THREADS) $$check \
	      || { echo "$$check: FAIL"; result=1; }; \
	  done; \
	  return $$result; \
	}; \
	release_steps() { \
	  local name=$$1 targets=$$2 checks=$$3 stamps=$$4 cores=$$5 old= file; \
	  if [ -n "$$broken" ]; then \
	    record "$$(date -u '+%F %T')" 0 skip "$$name, not built since $$broken failed to build"; \
	    status=1; \
	    return; \
	  fi; \
	  for file in $$built; do [ -e "$$file" ] && old="$$old -o $$file"; done; \
	  if ! step "$$name build ($$targets)" $(SIGNOFF_MAKE) $$old $$targets; then \
	    broken=$$name; \
	    status=1; \
	    return; \
	  fi; \
	  built="$$built $$stamps"; \
	  queued_verdict $$name $$cores "$$verdicts" & \
	  verdicts=$$!; \
	  background="$$background sign-off/$$name:$$verdicts"; \
	  own_checks $$name "$$chain" $$checks > build/signoff/$$name.checks.log 2>&1 & \
	  chain=$$!; \
	  background="$$background checks/$$name:$$chain"; \
	}; \
	step "sign-off inputs" $(SIGNOFF_MAKE) check-signoff-inputs || status=1; \
	$(foreach release,$(SIGNOFF_RELEASES),$(call signoff_release,$(release))) \
	touch build/signoff/builds.done; \
	for job in $$background; do \
	  wait $${job##*:} || { echo "$${job%:*}: FAIL"; status=1; }; \
	done; \
	for release in $(SIGNOFF_RELEASES); do \
	  cat build/signoff/$$release.checks.log build/signoff/$$release.log 2>/dev/null; \
	done; \
	record "$$begin" $$SECONDS $$([ $$status -eq 0 ] && echo pass || echo FAIL) "make signoff"; \
	sort -o $(SIGNOFF_TIMES) $(SIGNOFF_TIMES); \
	cat $(SIGNOFF_TIMES); \
	exit $$status
