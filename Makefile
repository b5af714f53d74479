# Pieris-REGEN implementation flow

THREADS ?= 8
BUILD ?= build

# Tool environment
# A stage's result depends on the size of its process environment as well as
# on its inputs (route-12: an unused variable of 17 characters changed the
# partition's global placement), so the flow's tool runs start in a fixed
# one, whatever the calling shell holds. The checkout's path still reaches
# the tools through the working folder.
TOOL_ENV := env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp LANG=C.UTF-8 PDK_ROOT=$(PDK_ROOT)

# Thread counts of the layout stages
# A stage repeats to the byte only at a fixed thread count, so each level's
# stages run at the count that made the recorded databases, whatever THREADS
# says: the partition at 8, the top's placement, tree and global route at 3
# and its routing on at 12. THREADS serves the views and checks.
PART_THREADS := 8
TOP_PLACE_THREADS := 3
TOP_ROUTE_THREADS := 12
TOP_PLACE_STAGES := floorplan scan pdn global_place stitch detail_place report netlist cts global_route
stage_threads = $(if $(filter regen_part,$(1)),$(PART_THREADS),$(if $(filter $(2),$(TOP_PLACE_STAGES)),$(TOP_PLACE_THREADS),$(TOP_ROUTE_THREADS)))

PART_RTL ?= rtl/regen_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/regen_part*.sv)
TOP_RTL ?= rtl/regen_pkg.sv $(wildcard rtl/lib/*.sv) $(filter-out rtl/regen_part%,$(wildcard rtl/regen_*.sv))
PART_SDC ?= constraints/regen_part/func.sdc
TOP_SDC ?= constraints/regen_top/func.sdc

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.NOTPARALLEL:
.DELETE_ON_ERROR:
.PHONY: all part top ci ci-cases ci-part-gpl ci-function ci-xcheck ci-floorplan ci-scan ci-early kit clean-part clean-top FORCE \
  part-synth part-floorplan part-scan part-pdn part-gpl part-place part-abstract \
  top-synth top-floorplan top-scan top-pdn top-gpl top-place scan-sim scan-final chains-final

KIT := $(addprefix flow/kit/,cells.tcl clock_cells.tcl rc.tcl tracks.tcl) $(wildcard flow/regen_part/rc.tcl flow/regen_top/rc.tcl)
LIBRARY := flow/lib/flow.tcl flow/lib/kit.tcl flow/lib/place.tcl
PART := $(BUILD)/regen_part
TOP := $(BUILD)/regen_top
PART_VIEWS := $(PART)/regen_part.lef $(PART)/early/regen_part_slow.lib $(PART)/early/regen_part_fast.lib

all: part top

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so touching a file redoes nothing.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tool runs
# $(1) level, $(2) stage script, $(3) constraints, $(4) corner of a timing view
define openroad
	@echo "flow: $(1) $(2)$(4) started"
	@/usr/bin/time -f "$(2)$(4) %e s %M kB" -o $(BUILD)/$(1)/$(2)$(4).time $(TOOL_ENV) \
	  FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BLOCKS=$(BUILD) FLOW_THREADS=$(call stage_threads,$(1),$(2)) FLOW_SDC=$(3) FLOW_CORNER=$(4) \
	  openroad -no_init -exit flow/stages/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2)$(4).log
	@cat $(BUILD)/$(1)/$(2)$(4).time
endef

define yosys
	@echo "flow: $(1) synth started"
	@rm -f $(BUILD)/$(1)/synth.v
	@/usr/bin/time -f "synth %e s %M kB" -o $(BUILD)/$(1)/synth.time $(TOOL_ENV) \
	  FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BLOCKS=$(BUILD) FLOW_RTL="$(2)" \
	  yosys -c flow/stages/synth.tcl 2>&1 | tee $(BUILD)/$(1)/synth.log | { grep -E "^(ERROR|Chip area)" || true; }
	@test -s $(BUILD)/$(1)/synth.v
	@cat $(BUILD)/$(1)/synth.time
endef

# Rules of one level
# $(1) level, $(2) RTL, $(3) constraints, $(4) views of blocks
define level
$(BUILD)/$(1)/synth.stamp: $(2) flow/stages/synth.tcl flow/stages/abc.script flow/lib/kit.tcl flow/kit/cells.tcl flow/$(1)/setup.tcl $(4) FORCE
	$$(call stamp)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call yosys,$(1),$(2))

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v flow/stages/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl $(LIBRARY) $(KIT) $(4) FORCE
	$$(call stamp,$(dir $(3))*.sdc)
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call openroad,$(1),floorplan,$(3))

$(BUILD)/$(1)/scan.stamp: $(BUILD)/$(1)/floorplan.odb flow/stages/scan.tcl flow/$(1)/setup.tcl $(LIBRARY) $(KIT) FORCE
	$$(call stamp,$(dir $(3))*.sdc)
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.stamp
	$$(call openroad,$(1),scan,$(3))

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/scan.odb flow/stages/pdn.tcl flow/$(1)/grid.tcl flow/$(1)/setup.tcl $(LIBRARY) $(KIT) FORCE
	$$(call stamp,$(dir $(3))*.sdc)
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.stamp
	$$(call openroad,$(1),pdn,$(3))

$(BUILD)/$(1)/global_place.stamp: $(BUILD)/$(1)/pdn.odb flow/stages/global_place.tcl $(wildcard flow/$(1)/place.tcl) flow/$(1)/setup.tcl $(LIBRARY) $(KIT) FORCE
	$$(call stamp,$(dir $(3))*.sdc)
$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.stamp
	$$(call openroad,$(1),global_place,$(3))

$(BUILD)/$(1)/stitch.stamp: $(BUILD)/$(1)/global_place.odb flow/stages/stitch.tcl flow/$(1)/setup.tcl $(LIBRARY) $(KIT) $(if $(4),$(PART)/scan_chains.txt) FORCE
	$$(call stamp,$(dir $(3))*.sdc)
$(BUILD)/$(1)/stitch.odb: $(BUILD)/$(1)/stitch.stamp
	$$(call openroad,$(1),stitch,$(3))
$(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/stitch.odb

$(BUILD)/$(1)/placed.stamp: $(BUILD)/$(1)/stitch.odb flow/stages/detail_place.tcl flow/$(1)/setup.tcl $(LIBRARY) $(KIT) FORCE
	$$(call stamp,$(dir $(3))*.sdc)
$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/placed.stamp
	$$(call openroad,$(1),detail_place,$(3))

$(BUILD)/$(1)/report.stamp: $(BUILD)/$(1)/placed.odb flow/stages/report.tcl flow/stages/picture.py flow/$(1)/setup.tcl $(LIBRARY) $(KIT) FORCE
	$$(call stamp,$(dir $(3))*.sdc)
$(BUILD)/$(1)/placed_timing.rpt: $(BUILD)/$(1)/report.stamp
	$$(call openroad,$(1),report,$(3))

$(BUILD)/$(1)/netlist.stamp: $(BUILD)/$(1)/placed.odb flow/stages/netlist.tcl flow/$(1)/setup.tcl $(LIBRARY) $(if $(4),$(PART)/scan_lengths.txt) FORCE
	$$(call stamp)
$(BUILD)/$(1)/placed.v: $(BUILD)/$(1)/netlist.stamp
	$$(call openroad,$(1),netlist,$(3))
$(BUILD)/$(1)/scan_lengths.txt: $(BUILD)/$(1)/placed.v
endef

$(eval $(call level,regen_part,$(PART_RTL),$(PART_SDC),))
$(eval $(call level,regen_top,$(TOP_RTL),$(TOP_SDC),$(PART_VIEWS)))

# Partition views
# Each Liberty view is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output. The views
# are timed with a copy of the constraints that has no driving cell on the
# clock port. The early set, from the placed partition, lets the top be
# placed before the partition is routed; the final set, from the routed
# partition and its extraction, is what the top's clock tree, routing and
# sign-off read. The top reads the slow and fast views, and the typical one
# is for hand-off.
# $(1) set, $(2) folder, $(3) database
define views
$(2)/abstract.stamp: $(PART)/$(3) flow/stages/abstract.tcl flow/regen_part/setup.tcl $(LIBRARY) $(KIT) FORCE
	$$(call stamp,$(dir $(PART_SDC))*.sdc)
$(2)/regen_part_views.sdc: $(2)/abstract.stamp
	$$(call openroad,regen_part,abstract,$(PART_SDC),_$(1)_sdc)
$(2)/regen_part_%.lib: $(2)/regen_part_views.sdc
	$$(call openroad,regen_part,abstract,$(2)/regen_part_views.sdc,_$(1)_$$*)
endef

# The physical view comes from the power grid's database, so that it is the
# same at every stage of the top; the early set holds a copy for the early
# sign-off run, which reads its views from one folder.
$(PART)/lef.stamp: $(PART)/pdn.odb flow/stages/abstract.tcl flow/regen_part/setup.tcl $(LIBRARY) $(KIT) FORCE
	$(call stamp)
$(PART)/regen_part.lef: $(PART)/lef.stamp
	$(call openroad,regen_part,abstract,$(PART_SDC),_lef)
$(PART)/early/regen_part.lef: $(PART)/regen_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(PART)/regen_part_slow.latency: $(PART)/regen_part_slow.lib

$(eval $(call views,early,$(PART)/early,placed.odb))
$(eval $(call views,final,$(PART),final.gds))

# Clock tree, routing, engineering change and fill of one level
# The routed database is extracted in a session of its own, and the change
# reads that extraction. final.odb, final.gds and final.spef are written by
# one run of the final stage.
# $(1) level, $(2) constraints, $(3) timing and physical views of blocks,
# $(4) layouts of blocks, which only the final stage streams in
define finish
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/placed.odb flow/stages/cts.tcl flow/$(1)/clock.tcl flow/$(1)/setup.tcl $(LIBRARY) $(KIT) $(3) FORCE
	$$(call stamp,$(dir $(2))*.sdc)
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call openroad,$(1),cts,$(2))

$(BUILD)/$(1)/grt.stamp: $(BUILD)/$(1)/cts.odb flow/stages/global_route.tcl flow/$(1)/clock.tcl flow/$(1)/setup.tcl $(LIBRARY) $(KIT) FORCE
	$$(call stamp,$(dir $(2))*.sdc)
$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.stamp
	$$(call openroad,$(1),global_route,$(2))

$(BUILD)/$(1)/routed.stamp: $(BUILD)/$(1)/grt.odb flow/stages/detail_route.tcl flow/$(1)/setup.tcl $(LIBRARY) $(KIT) FORCE
	$$(call stamp,$(dir $(2))*.sdc)
$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/routed.stamp
	$$(call openroad,$(1),detail_route,$(2))

$(BUILD)/$(1)/routed.spef: $(BUILD)/$(1)/routed.odb flow/stages/extract.tcl
	$$(call openroad,$(1),extract,$(2),_routed)

$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/routed.spef flow/stages/eco.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl $(LIBRARY) $(KIT) FORCE
	$$(call stamp,$(dir $(2))*.sdc)
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$$(call openroad,$(1),eco,$(2))

# A level with a sizing file sizes drivers on the extraction of the change's
# database; the other levels' sizing stage copies that database.
$(BUILD)/$(1)/eco.spef: $(BUILD)/$(1)/eco.odb flow/stages/extract.tcl
	$$(call openroad,$(1),extract,$(2),_eco)

$(BUILD)/$(1)/sized.stamp: $(if $(wildcard flow/$(1)/sizing.tcl),$(BUILD)/$(1)/eco.spef flow/$(1)/sizing.tcl,$(BUILD)/$(1)/eco.odb) flow/stages/sizing.tcl flow/stages/eco.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl $(LIBRARY) $(KIT) FORCE
	$$(call stamp,$(dir $(2))*.sdc)
$(BUILD)/$(1)/sized.odb: $(BUILD)/$(1)/sized.stamp
	$$(call openroad,$(1),sizing,$(2))

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/sized.odb flow/stages/final.tcl flow/stages/stream.py flow/$(1)/setup.tcl $(LIBRARY) $(KIT) $(4) FORCE
	$$(call stamp,$(dir $(2))*.sdc)
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.stamp
	$$(call openroad,$(1),final,$(2))
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.gds flow/stages/netlist.tcl $(if $(3),$(PART)/final_scan_lengths.txt)
	$$(call openroad,$(1),netlist,$(2),_final)
$(BUILD)/$(1)/final_scan_lengths.txt: $(BUILD)/$(1)/final.v
endef

PART_FINAL_VIEWS := $(PART)/regen_part.lef $(PART)/regen_part_slow.lib $(PART)/regen_part_fast.lib $(PART)/regen_part_slow.latency
$(eval $(call finish,regen_part,$(PART_SDC),,))
$(eval $(call finish,regen_top,$(TOP_SDC),$(PART_FINAL_VIEWS),$(PART)/final.gds))

.PHONY: part-cts part-grt part-route part-eco part-sizing part-final top-cts top-grt top-route top-eco top-sizing top-final
part-cts: $(PART)/cts.odb
part-grt: $(PART)/grt.odb
part-route: $(PART)/routed.odb
part-eco: $(PART)/eco.odb
part-sizing: $(PART)/sized.odb
part-final: $(PART)/final.gds $(PART_FINAL_VIEWS) $(PART)/regen_part_typ.lib
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/routed.odb
top-eco: $(TOP)/eco.odb
top-sizing: $(TOP)/sized.odb
top-final: $(TOP)/final.gds

# Level and stage targets
part-synth: $(PART)/synth.v
part-floorplan: $(PART)/floorplan.odb
part-scan: $(PART)/scan.odb
part-pdn: $(PART)/pdn.odb
part-gpl: $(PART)/global_place.odb
part-place: $(PART)/placed_timing.rpt
part-abstract: $(PART_VIEWS) $(PART)/early/regen_part_typ.lib $(PART)/early/regen_part.lef
part: part-place part-abstract

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-pdn: $(TOP)/pdn.odb
top-gpl: $(TOP)/global_place.odb
top-place: $(TOP)/placed_timing.rpt
top: top-place

# Scan shift simulation of the placed and the final netlists
scan-sim: $(PART)/placed.v $(TOP)/placed.v
	scripts/scan_shift_sim.sh regen_part $(BUILD) placed
	scripts/scan_shift_sim.sh regen_top $(BUILD) placed
scan-final: $(PART)/final.v $(TOP)/final.v
	scripts/scan_shift_sim.sh regen_part $(BUILD) final
	scripts/scan_shift_sim.sh regen_top $(BUILD) final

# Floorplan, scan chain and layer targets of the final databases
chains-final: $(PART)/final.gds $(TOP)/final.gds
	FLOW_LEVEL=regen_part CHECK_ODB=$(PART)/final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	FLOW_LEVEL=regen_top CHECK_ODB=$(TOP)/final.odb CHECK_BLOCK_ODB=$(PART)/final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Own sign-off scripts on the routed levels
# They read what the flow and the sign-off runs left in build/ and start no
# stage, so run them after make all-final and make signoff.
SIGNOFF_OUT := $(BUILD)/signoff

# Hand-off views
# Each level's views come from its final database and from the parasitics
# that its sign-off run extracted at each corner, so make signoff must have
# run first. The top's timing views read the partition's own.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEWS_RUN ?=

# $(1) level, $(2) product, $(3) constraints
define view_run
	@mkdir -p $(VIEWS)/$(1)/log
	@echo "flow: $(1) views$(2) started"
	@/usr/bin/time -f "views$(2) %e s %M kB" -o $(VIEWS)/$(1)/log/views$(2).time $(TOOL_ENV) \
	  FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BLOCKS=$(BUILD) FLOW_VIEWS=$(VIEWS) FLOW_SIGNOFF=$(SIGNOFF_OUT) \
	  FLOW_THREADS=$(THREADS) FLOW_SDC=$(3) FLOW_CORNER=$(2) FLOW_RUN="$(VIEWS_RUN)" \
	  openroad -no_init -exit flow/stages/views.tcl 2>&1 | tee $(VIEWS)/$(1)/log/views$(2).log
	@cat $(VIEWS)/$(1)/log/views$(2).time
endef

# A rule that writes several views names one of them as its target, and
# the later rules depend on that one.
# $(1) level, $(2) timing views of its blocks, $(3) its own LEF
define handoff
$(VIEWS)/$(1)/$(1).v: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.odb $(SIGNOFF_OUT)/$(1)/report.json $(3) flow/stages/views.tcl $(LIBRARY)
	$$(call view_run,$(1),_files,)
$(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1)_pg.v $(VIEW_CORNERS:%=$(VIEWS)/$(1)/$(1)_%.spef): $(VIEWS)/$(1)/$(1).v

$(VIEWS)/$(1)/$(1)_func.sdc: $(VIEWS)/$(1)/$(1).v $(wildcard constraints/$(1)/*.sdc) $(2)
	$$(call view_run,$(1),_func,constraints/$(1)/func.sdc)
$(VIEWS)/$(1)/$(1)_views.sdc: $(VIEWS)/$(1)/$(1)_func.sdc
$(VIEWS)/$(1)/$(1)_shift.sdc: $(VIEWS)/$(1)/$(1).v $(wildcard constraints/$(1)/*.sdc) $(2)
	$$(call view_run,$(1),_shift,constraints/$(1)/shift.sdc)

$(VIEWS)/$(1)/$(1)_%.lib: $(VIEWS)/$(1)/$(1)_func.sdc $(2)
	$$(call view_run,$(1),_$$*,$(VIEWS)/$(1)/$(1)_views.sdc)

$(VIEWS)/$(1)/manifest.csv: $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_func.sdc $(VIEWS)/$(1)/$(1)_shift.sdc $(VIEW_CORNERS:%=$(VIEWS)/$(1)/$(1)_%.lib)
	$$(call view_run,$(1),_manifest,)
endef

$(eval $(call handoff,regen_part,,$(PART)/regen_part.lef))
$(eval $(call handoff,regen_top,$(VIEW_CORNERS:%=$(VIEWS)/regen_part/regen_part_%.lib),))

# Checks of the views
# The arcs are judged at the fast corner too, where a view written in a
# session with several corners would carry the slow corner's delays.
.PHONY: views check-views check-views-cases
views: $(VIEWS)/regen_part/manifest.csv $(VIEWS)/regen_top/manifest.csv
check-views: views
	$(PYTHON_EXE) scripts/check_views.py regen_part --views $(VIEWS) --corners slow,fast
	$(PYTHON_EXE) scripts/check_views.py regen_top --views $(VIEWS) --corners slow,fast
check-views-cases: $(VIEWS)/regen_part/manifest.csv
	tests/cases/views/run.sh $(VIEWS)

.PHONY: flat-timing layer-rc stage-margins idle-power idle-power-synth ir-budget check-cases
flat-timing:
	scripts/flat_timing.sh regen_part $(BUILD)
	scripts/flat_timing.sh regen_top $(BUILD)
layer-rc:
	scripts/layer_rc.sh regen_part $(BUILD)
	scripts/layer_rc.sh regen_top $(BUILD)
stage-margins:
	scripts/stage_margins.py regen_part $(SIGNOFF_OUT)/regen_part/report.json --build $(BUILD)
	scripts/stage_margins.py regen_top $(SIGNOFF_OUT)/regen_top/report.json --build $(BUILD)
idle-power:
	scripts/idle_power.sh final
ir-budget:
	scripts/ir_budget.py $(SIGNOFF_OUT)
idle-power-synth: $(TOP)/synth.v $(PART)/synth.v
	scripts/idle_power.sh synth
check-cases:
	tests/cases/flat_timing/run.sh $(BUILD)
	tests/cases/layer_rc/run.sh $(BUILD)
	tests/cases/stage_margins/run.sh $(BUILD) $(SIGNOFF_OUT)/regen_part/report.json
	tests/cases/ir_budget/run.sh
	tests/cases/router_markers/run.sh

# Sign-off runs of both levels, then the project's own checks
# The own checks all run (-k) and the target fails if any of them fails.
# The top's run reads the partition's report for the partition's inside.
# .NOTPARALLEL keeps every target in order, so make -j2 runs them one after
# another (runs/release-1.0.rst).
.PHONY: signoff signoff-part signoff-top all-final
all-final: part-final top-final
signoff-part: part-final
	signoff run signoff/regen_part.toml --out $(SIGNOFF_OUT)/regen_part
signoff-top: top-final signoff-part
	signoff run signoff/regen_top.toml --out $(SIGNOFF_OUT)/regen_top
signoff: signoff-part signoff-top
	$(MAKE) -k flat-timing layer-rc stage-margins idle-power ir-budget scan-final chains-final ci-xcheck ci-floorplan

# Global-route congestion pictures of both levels (pictures, not checks)
.PHONY: congestion
congestion:
	scripts/congestion_map.sh regen_part $(BUILD)
	scripts/congestion_map.sh regen_top $(BUILD)

# Formal proof
.PHONY: prove
prove:
	scripts/prove_latency.sh
	scripts/prove_drain_mutants.sh

# Continuous integration
# The stages stop on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply.
CI := $(BUILD)/ci

ci-part-gpl: part-gpl

ci-function:
	signoff run signoff/regen_part.toml --only lock,design,bench,coverage,mutants --out $(CI)/regen_part
	signoff run signoff/regen_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/regen_top

ci-xcheck:
	scripts/xcheck.sh

ci-floorplan: $(PART)/placed.odb
	FLOW_LEVEL=regen_part CHECK_ODB=$(PART)/placed.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

ci-early: $(PART)/placed.odb $(PART)/early/regen_part_typ.lib $(PART)/early/regen_part.lef $(TOP)/synth.v
	signoff run signoff/regen_part.toml --early $(PART)/placed.odb --out $(CI)/regen_part.early
	signoff run signoff/regen_top.toml --early $(TOP)/synth.v -D part_views=$(PART)/early --out $(CI)/regen_top.early

ci-scan: $(PART)/placed.v
	scripts/scan_shift_sim.sh regen_part $(BUILD) placed

ci-cases:
	tests/cases/layer_rc/run.sh
	tests/cases/stage_margins/run.sh
	tests/cases/ir_budget/run.sh
	tests/cases/router_markers/run.sh

ci: ci-part-gpl ci-function ci-xcheck ci-floorplan ci-scan ci-early ci-cases prove

# Kit set-up
# The generated files are committed, so this runs only when the kit changes.
kit:
	openroad -no_init -exit flow/kit/generate.tcl

clean-part:
	rm -rf $(PART)
clean-top:
	rm -rf $(TOP)

FORCE:
