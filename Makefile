SHELL := /bin/bash
THREADS := 12
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys
SIGNOFF_JOBS := 6
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEVELS := qm_slice qm_top
ci_checks := ci-signoff-slice ci-signoff-top ci-flow ci-early-slice ci-early-top ci-bist ci-port-head ci-allocator-bound ci-pin-depth
STAGES := floorplan:2 tapcell:3 pdn:4 global_place:5 scan_stitch:6 detail_place:7 cts:8 global_route:9 detail_route:10 final:11

.PHONY: all ci ci-flow $(ci_checks) clean $(foreach level,$(LEVELS),$(level) $(level)-synth $(level)-eco $(level)-early $(level)-check $(level)-views $(foreach stage,$(STAGES),$(level)-$(word 1,$(subst :, ,$(stage)))))
.SECONDARY:
.SECONDEXPANSION:

all: $(LEVELS)

# LIBRARIES
# The timers need plain Liberty files, and each SRAM view once per corner
# under a library name of its own.
build/lib/.done:
	mkdir -p build/lib
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_2[12]*.lib*; do \
	    name=$$(basename $$file .gz); \
	    case $$file in *.gz) zcat $$file > build/lib/$$name ;; *) cp $$file build/lib/$$name ;; esac; \
	done
	for sram in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do \
	    for corner in SS TT FF; do \
	        sed "1,5s/^library *( *$$sram *)/library ($${sram}_$$corner)/" $(PLATFORM)/lib/NLDM/$$sram.lib > build/lib/$${sram}_$$corner.lib; \
	    done; \
	done
	touch $@

# SYNTHESIS
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

build/%/1_synth.v: build/lib/.done flow/synth.tcl flow/qm_clock_gate.v flow/config/kit.tcl flow/config/%.tcl designs/%.json $$(call rtl_files,$$*) $(wildcard rtl/*.vh)
	mkdir -p build/$*/logs build/$*/reports
	DESIGN=$* RTL_FILES="$(call rtl_files,$*)" $(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/synth.tcl

build/qm_top/1_synth.v: $(foreach corner,SS TT FF,build/qm_slice/views/qm_slice_$(corner).lib) build/qm_slice/views/qm_slice.lef

# PHYSICAL STAGES
run_stage = DESIGN=$(1) THREADS=$(THREADS) $(OPENROAD) flow/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || { tail -20 build/$(1)/logs/$(3).log; exit 1; }

build/%/2_floorplan.odb: build/%/1_synth.v flow/floorplan.tcl flow/floorplan_%.tcl
	$(call run_stage,$*,floorplan,2_floorplan)

build/qm_top/2_floorplan.odb: build/qm_slice/views/qm_slice.lef

build/%/3_tapcell.odb: build/%/2_floorplan.odb flow/tapcell.tcl
	$(call run_stage,$*,tapcell,3_tapcell)

build/%/4_pdn.odb: build/%/3_tapcell.odb flow/pdn.tcl flow/pdn_%.tcl $$(wildcard flow/pins_$$*.tcl)
	$(call run_stage,$*,pdn,4_pdn)

build/%/5_global_place.odb: build/%/4_pdn.odb flow/global_place.tcl $$(wildcard flow/regions_$$*.tcl flow/ports_$$*.tcl) flow/load.tcl constraints/%.sdc
	$(call run_stage,$*,global_place,5_global_place)

build/%/6_scan_stitch.odb: build/%/5_global_place.odb flow/scan_stitch.tcl
	$(call run_stage,$*,scan_stitch,6_scan_stitch)

build/%/7_detail_place.odb: build/%/6_scan_stitch.odb flow/detail_place.tcl flow/load.tcl constraints/%.sdc
	$(call run_stage,$*,detail_place,7_detail_place)

build/%/8_cts.odb: build/%/7_detail_place.odb flow/cts.tcl flow/clock_slew.tcl $$(wildcard flow/clock_tree_$$*.tcl flow/clock_balance_$$*.tcl flow/ports_$$*.tcl) flow/reports.tcl flow/load.tcl constraints/%.sdc
	$(call run_stage,$*,cts,8_cts)

build/%/9_global_route.odb: build/%/8_cts.odb flow/global_route.tcl flow/clock_slew.tcl $$(wildcard flow/clock_balance_$$*.tcl) flow/reports.tcl flow/load.tcl constraints/%.sdc
	$(call run_stage,$*,global_route,9_global_route)

build/%/10_detail_route.odb: build/%/9_global_route.odb flow/detail_route.tcl flow/load.tcl constraints/%.sdc
	$(call run_stage,$*,detail_route,10_detail_route)

# A level with an ECO script repairs its routed database before the final stage,
# in ECO rounds, each on the database of the round before. ECO=0 finishes from
# the detailed route instead.
ECO ?= 2
export ECO
eco_inputs = flow/eco_qm_slice.tcl flow/clock_slew.tcl flow/reports.tcl flow/load.tcl constraints/qm_slice.sdc
build/qm_slice/10_1_eco.odb: build/qm_slice/10_detail_route.odb $(eco_inputs)
	ECO_ROUND=1 $(call run_stage,qm_slice,eco_qm_slice,10_1_eco)

define eco_round
build/qm_slice/10_$(1)_eco.odb: build/qm_slice/10_$(2)_eco.odb $$(eco_inputs)
	ECO_ROUND=$(1) $$(call run_stage,qm_slice,eco_qm_slice,10_$(1)_eco)
endef
$(eval $(call eco_round,2,1))
$(eval $(call eco_round,3,2))
$(eval $(call eco_round,4,3))
$(eval $(call eco_round,5,4))
$(eval $(call eco_round,6,5))
$(eval $(call eco_round,7,6))

build/qm_slice/11_final.odb: $(if $(filter 0,$(ECO)),build/qm_slice/10_detail_route.odb,build/qm_slice/10_$(ECO)_eco.odb)

build/%/11_final.odb: build/%/10_detail_route.odb flow/final.tcl flow/reports.tcl flow/load.tcl constraints/%.sdc
	$(call run_stage,$*,final,11_final)

# LAYOUT STREAM
kit_gds = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
kit_lef = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM)/lef/$(sram).lef)

build/qm_slice/11_final.gds: build/qm_slice/11_final.odb flow/gds.py
	DESIGN=qm_slice LEF_FILES="$(kit_lef)" GDS_FILES="$(kit_gds)" $(PYTHON_EXE) flow/gds.py build/qm_slice/11_final.def $@ > build/qm_slice/logs/11_gds.log 2>&1 || { tail -20 build/qm_slice/logs/11_gds.log; exit 1; }

build/qm_top/11_final.gds: build/qm_top/11_final.odb build/qm_slice/11_final.gds flow/gds.py
	DESIGN=qm_top LEF_FILES="$(kit_lef) build/qm_slice/views/qm_slice.lef" GDS_FILES="$(kit_gds) build/qm_slice/11_final.gds" $(PYTHON_EXE) flow/gds.py build/qm_top/11_final.def $@ > build/qm_top/logs/11_gds.log 2>&1 || { tail -20 build/qm_top/logs/11_gds.log; exit 1; }

# BLOCK VIEWS
# Each timing view is written in a session of its own, since with several
# corners loaded every view would get the slow clock-to-output. The views come
# from the routed slice; CI, which routes nothing, takes them from the placed
# one (VIEW_STAGE=7_detail_place).
VIEW_STAGE := 11_final

build/qm_slice/views/qm_slice_%.lib: build/qm_slice/$(VIEW_STAGE).odb flow/views.tcl flow/load.tcl constraints/qm_slice.sdc
	mkdir -p build/qm_slice/views
	DESIGN=qm_slice CORNERS=$* VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/views.tcl > build/qm_slice/logs/views_$*.log 2>&1 || { tail -20 build/qm_slice/logs/views_$*.log; exit 1; }

build/qm_slice/views/qm_slice.lef: build/qm_slice/views/qm_slice_TT.lib

# The view script writes each corner's mean clock arrival of the slice's
# registers beside its view; the top's tree balances against the SS one.
build/qm_slice/views/qm_slice_%.arrival: build/qm_slice/views/qm_slice_%.lib ;

build/qm_top/8_cts.odb build/qm_top/9_global_route.odb: build/qm_slice/views/qm_slice_SS.arrival

build/qm_top/views/qm_top_%.lib: build/qm_top/11_final.odb flow/views.tcl flow/load.tcl constraints/qm_top.sdc
	mkdir -p build/qm_top/views
	DESIGN=qm_top CORNERS=$* VIEW_STAGE=11_final $(OPENROAD) flow/views.tcl > build/qm_top/logs/views_$*.log 2>&1 || { tail -20 build/qm_top/logs/views_$*.log; exit 1; }

build/qm_top/views/qm_top.lef: build/qm_top/views/qm_top_TT.lib

# The constraints of each mode for the hand-off, from the routed level.
build/qm_slice/views/qm_slice_%.sdc: build/qm_slice/11_final.odb flow/mode_sdc.tcl flow/load.tcl constraints/qm_slice.sdc
	mkdir -p build/qm_slice/views
	DESIGN=qm_slice MODE=$* CORNERS=SS $(OPENROAD) flow/mode_sdc.tcl > build/qm_slice/logs/sdc_$*.log 2>&1 || { tail -20 build/qm_slice/logs/sdc_$*.log; exit 1; }

build/qm_top/views/qm_top_%.sdc: build/qm_top/11_final.odb build/qm_slice/views/qm_slice_SS.lib flow/mode_sdc.tcl flow/load.tcl constraints/qm_top.sdc
	mkdir -p build/qm_top/views
	DESIGN=qm_top MODE=$* CORNERS=SS $(OPENROAD) flow/mode_sdc.tcl > build/qm_top/logs/sdc_$*.log 2>&1 || { tail -20 build/qm_top/logs/sdc_$*.log; exit 1; }

# TARGETS BY LEVEL AND STAGE
define level_targets
$(1): $(1)-final build/$(1)/11_final.gds
$(1)-synth: build/$(1)/1_synth.v
$(foreach stage,$(STAGES),
$(1)-$(word 1,$(subst :, ,$(stage))): build/$(1)/$(word 2,$(subst :, ,$(stage)))_$(word 1,$(subst :, ,$(stage))).odb)
$(1)-eco: build/$(1)/10_1_eco.odb
$(1)-views: $(foreach corner,SS TT FF,build/$(1)/views/$(1)_$(corner).lib) build/$(1)/views/$(1).lef
$(1)-check: build/$(1)/7_detail_place.odb
	scripts/check_floorplan $(1) build/$(1)/7_detail_place.odb
$(1)-early: build/$(1)/7_detail_place.odb
	signoff run signoff/$(1).toml --early build/$(1)/7_detail_place.odb --out build/signoff/$(1).early -j $(SIGNOFF_JOBS)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# CONTINUOUS INTEGRATION
ci-flow: build/qm_slice/6_scan_stitch.odb
	DESIGN=qm_slice STAGE=6_scan_stitch $(OPENROAD) flow/ci_checks.tcl > build/qm_slice/logs/ci_checks.log 2>&1 || { grep FAIL build/qm_slice/logs/ci_checks.log | head -40; exit 1; }
	scripts/check_floorplan qm_slice build/qm_slice/6_scan_stitch.odb

ci-signoff-slice:
	signoff run signoff/qm_slice.toml --only lock,design --out build/signoff/qm_slice.ci -j $(SIGNOFF_JOBS)

ci-signoff-top:
	signoff run signoff/qm_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/qm_top.ci -j $(SIGNOFF_JOBS)

ci-early-slice: build/qm_slice/6_scan_stitch.odb
	signoff run signoff/qm_slice.toml --early build/qm_slice/6_scan_stitch.odb --out build/signoff/qm_slice.ci_early -j $(SIGNOFF_JOBS)

# CI does not place the top, so it is judged on its netlist, which needs the
# placed slice's views.
ci-early-top: build/qm_top/1_synth.v
	signoff run signoff/qm_top.toml --early build/qm_top/1_synth.v --out build/signoff/qm_top.ci_early -j $(SIGNOFF_JOBS)

ci-bist:
	tests/cases/bist/run.sh

ci-port-head:
	tests/cases/port_head/run.sh

ci-allocator-bound:
	tests/cases/allocator_bound/run.sh

ci-pin-depth: build/qm_top/1_synth.v
	scripts/check_pin_depth build/qm_top/1_synth.v

# Every check runs even after one has failed, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for check in $(ci_checks); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check VIEW_STAGE=7_detail_place; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Every level is rebuilt to GDS, then the sign-off command judges each level
# and the project's own scripts measure what it does not.
signoff_checks := signoff-qm_slice signoff-qm_top bist-power-qm_slice bist-power-qm_top scan-qm_slice scan-qm_top xcheck \
	own-slvt own-utilization own-flat-timing own-clock-tree

signoff-qm_slice: qm_slice
	signoff run signoff/qm_slice.toml --out build/signoff/qm_slice -j $(SIGNOFF_JOBS)

signoff-qm_top: qm_top
	signoff run signoff/qm_top.toml --out build/signoff/qm_top -j $(SIGNOFF_JOBS)

# The second peak workload, the memory BIST of every SRAM at once: power and IR
# of each level on the bench's BIST run (signoff/LEVEL.bist.toml).
bist-power-qm_slice: build/qm_slice/11_final.gds
	signoff run signoff/qm_slice.bist.toml --only power,ir --out build/signoff/qm_slice.bist -j $(SIGNOFF_JOBS)

bist-power-qm_top: build/qm_top/11_final.gds
	signoff run signoff/qm_top.bist.toml --only power,ir --out build/signoff/qm_top.bist -j $(SIGNOFF_JOBS)

scan-qm_slice: build/qm_slice/11_final.odb
	scripts/scan_shift qm_slice build/qm_slice/11_final.odb

scan-qm_top: build/qm_top/11_final.odb build/qm_slice/11_final.odb
	scripts/scan_shift qm_top build/qm_top/11_final.odb build/qm_slice/11_final.odb

xcheck: build/qm_slice/11_final.odb build/qm_top/11_final.odb
	scripts/x_check qm_slice
	scripts/x_check qm_top
	scripts/x_check qm_slice build/qm_slice/11_final.odb
	scripts/x_check qm_top build/qm_top/11_final.odb build/qm_slice/11_final.odb

own-slvt: build/qm_slice/11_final.odb build/qm_top/11_final.odb
	scripts/check_slvt build/qm_slice/11_final.odb build/qm_top/11_final.odb

own-utilization: build/qm_slice/11_final.odb build/qm_top/11_final.odb
	scripts/check_utilization build/qm_slice/11_final.odb build/qm_top/11_final.odb

own-flat-timing:
	scripts/flat_timing -jobs $(SIGNOFF_JOBS) -out build/flat_timing build/signoff/qm_top build/signoff/qm_slice

own-clock-tree:
	scripts/check_clock_tree -jobs $(SIGNOFF_JOBS) -out build/clock_tree build/signoff/qm_slice build/signoff/qm_top

signoff:
	@passed=0; failed=0; \
	for check in $(signoff_checks); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# GDS, abstract, timing views, netlist, parasitics and constraints of each
# level, gathered from the routed databases.
views: $(foreach level,$(LEVELS),build/$(level)/11_final.gds build/$(level)/views/$(level).lef $(foreach corner,SS TT FF,build/$(level)/views/$(level)_$(corner).lib) $(foreach mode,func shift bist,build/$(level)/views/$(level)_$(mode).sdc))
	mkdir -p build/views
	for level in $(LEVELS); do \
	    cp build/$$level/11_final.gds build/views/$$level.gds; \
	    cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib build/views/; \
	    cp build/$$level/11_final.v build/views/$$level.v; \
	    cp build/$$level/11_final.spef build/views/$$level.spef; \
	    cp build/$$level/views/$${level}_func.sdc build/$$level/views/$${level}_shift.sdc build/$$level/views/$${level}_bist.sdc build/views/; \
	done

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# MURPHI MODELS
# The message and pipeline models, and the variants with earlier rules that
# must each give their counterexample (outside CI, Debian's rumur).
model:
	$(MAKE) -C model/murphi all

# PICTURES
# Layout pictures of each level for runs/, from the routed database.
QT_ENV := QT_QPA_PLATFORM=offscreen

runs/qm_slice_routed.png: build/qm_slice/11_final.odb flow/picture.tcl
	DB=$< OUT=$@ WIDTH=600 $(QT_ENV) openroad -no_init -no_splash -threads 1 -gui -exit flow/picture.tcl > build/qm_slice/logs/picture.log 2>&1

runs/qm_top_routed.png: build/qm_top/11_final.odb flow/picture.tcl
	DB=$< OUT=$@ WIDTH=200 $(QT_ENV) openroad -no_init -no_splash -threads 1 -gui -exit flow/picture.tcl > build/qm_top/logs/picture.log 2>&1

pictures: runs/qm_slice_routed.png runs/qm_top_routed.png

.PHONY: pictures model signoff views $(signoff_checks)
