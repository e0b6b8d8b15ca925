SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# SETTINGS
DESIGN  ?= design_3_2.json
TOP     := gingham_trk
THREADS ?= 8
PYTHON  ?= python3

# BUILD FOLDERS
# build/layout holds release 1.0's frozen database, laid out by the frozen scripts of
# flow/release_1_0 from release 1.0's RTL. The IR ECO, release 1.1's ECO and its reference
# synthesis read it into folders of their own. Release 1.2 is laid out in build/layout_1_2 from its
# own RTL by the frozen scripts of flow/release_1_2, and release 2.0 in build/layout_2_0 from its
# own RTL by the frozen scripts of flow/release_2_0. Release 3.2 is synthesized from rtl/ and laid
# out by flow/ in build/layout_3_2. BUILD=FOLDER on make's command line lays release 3.2's flow
# out elsewhere, and the targets that write release folders then refuse to run. BUILD from the
# environment is refused, since the assignment below would silently replace it. Releases 3.0 and
# 3.1 are built at commit 8dc7aa8, whose make signoff writes both.
LAYOUT_1_0 := build/layout
LAYOUT_1_2 := build/layout_1_2
LAYOUT_2_0 := build/layout_2_0
LAYOUT_3_2 := build/layout_3_2
STAMPS_1_0 := $(LAYOUT_1_0)/stamps
ifeq ($(origin BUILD),environment)
ifneq ($(BUILD),$(LAYOUT_3_2))
$(error BUILD=$(BUILD) comes from the environment, where make would ignore it and lay out in $(LAYOUT_3_2): give it on make's command line)
endif
endif
BUILD   := $(LAYOUT_3_2)
STAMPS  := $(BUILD)/stamps
RELEASE_FOLDERS := $(LAYOUT_1_0) $(LAYOUT_1_2) $(LAYOUT_2_0) build/eco build/eco_1_1 build/synth_1_1 build/rtl_1_0 \
                   build/rtl_1_1 build/rtl_1_2 build/rtl_2_0 build/rtl_3_0 build/tb_3_1 build/signoff build/views \
                   build/pointer_bound
ifneq ($(filter $(RELEASE_FOLDERS) $(RELEASE_FOLDERS:%=%/),$(BUILD)),)
$(error BUILD=$(BUILD) is a release folder: release 3.2's flow lays out in $(LAYOUT_3_2) or in a folder of its own)
endif

RELEASE_GOALS := signoff release release-1.0 release-1.1 release-1.2 release-2.0 place-1.0 route-1.0 gds-1.0 \
                 place-1.2 gds-1.2 place-2.0 gds-2.0 synth-1.1 eco eco-gds eco-spots eco-bist-drop eco-1.1 eco-1.1-gds \
                 equivalence-1.1 equivalence-routed views views-check notch-access grade-2.0 pointer-bound
release_only = $(if $(filter-out $(LAYOUT_3_2),$(BUILD)),$(error $(1) writes a release folder and runs only with BUILD=$(LAYOUT_3_2), not BUILD=$(BUILD)))$(foreach name,ECO_START ECO11_START FROZEN_RTL FROZEN_RTL_FILES RTL_1_1 RTL_1_1_FILES RTL_1_2 RTL_1_2_FILES RTL_2_0 RTL_2_0_FILES RTL_3_0 RTL_3_0_FILES,$(if $(filter command line,$(origin $(name))),$(error $(1) starts from release databases only: $(name) may not be set on make's command line)))
ifneq ($(BUILD),$(LAYOUT_3_2))
ifneq ($(filter $(RELEASE_GOALS),$(MAKECMDGOALS)),)
$(error make $(filter $(RELEASE_GOALS),$(MAKECMDGOALS)) writes release folders and runs only with BUILD=$(LAYOUT_3_2): BUILD=$(BUILD) takes the layout targets alone)
endif
endif

# Release 1.0's database is built only from the RTL of eco/rtl_1_0.sha256, release 1.2's only
# from that of eco/rtl_1_2.sha256 and release 2.0's only from that of eco/rtl_2_0.sha256: each
# synthesis checks the files that it reads and records their hashes, and each later stage checks
# that record.
RELEASE_RTL := eco/rtl_1_0.sha256
release_rtl_check = $(PYTHON) scripts/release_rtl.py same $(RELEASE_RTL) $(LAYOUT_1_0)/synth/rtl.sha256 --what "release 1.0's database $(LAYOUT_1_0)"
RELEASE_RTL_1_2 := eco/rtl_1_2.sha256
release_rtl_check_1_2 = $(PYTHON) scripts/release_rtl.py same $(RELEASE_RTL_1_2) $(LAYOUT_1_2)/synth/rtl.sha256 --what "release 1.2's database $(LAYOUT_1_2)"
RELEASE_RTL_2_0 := eco/rtl_2_0.sha256
release_rtl_check_2_0 = $(PYTHON) scripts/release_rtl.py same $(RELEASE_RTL_2_0) $(LAYOUT_2_0)/synth/rtl.sha256 --what "release 2.0's database $(LAYOUT_2_0)"

# Cell views are the flow platform's, as sign-off reads them; the SRAM views are the kit's own,
# whose Liberty gives A_DOUT its real capacitance limit.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS    := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FAST_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
KIT          := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SLOW_LIBS) $(FAST_LIBS)

# Synthesis leaves scan cells, latches, delay cells and the probe cell to later steps.
DONT_USE := sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* \
            sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp

RTL_FILES  ?= $(shell $(PYTHON) scripts/design_files.py $(DESIGN) files)

# rtl/ is release 3.2's RTL. Release 3.0's is rtl/ with eco/rtl_3_2.patch taken back, release
# 2.0's that with eco/rtl_3_0.patch taken back too, release 1.2's that with eco/rtl_2_0.patch
# taken back as well, release 1.1's that with eco/rtl_1_2.patch taken back, and release 1.0's
# frozen database is built from the 1.0 RTL, which is that with eco/rtl_1_1.patch taken back too.
# Each lies in a copy whose every file must match its release's hashes, and each release reads
# the files of rtl/ that its hashes list, in the design file's order.
release_files = $(addprefix $(1)/,$(filter $(shell awk '{print $$2}' $(2)),$(RTL_FILES)))
FROZEN_RTL       := build/rtl_1_0
FROZEN_RTL_FILES := $(call release_files,$(FROZEN_RTL),eco/rtl_1_0.sha256)
RTL_1_1          := build/rtl_1_1
RTL_1_1_FILES    := $(call release_files,$(RTL_1_1),eco/rtl_1_1.sha256)
RTL_1_2          := build/rtl_1_2
RTL_1_2_FILES    := $(call release_files,$(RTL_1_2),eco/rtl_1_2.sha256)
RTL_2_0          := build/rtl_2_0
RTL_2_0_FILES    := $(call release_files,$(RTL_2_0),eco/rtl_2_0.sha256)
RTL_3_0          := build/rtl_3_0
RTL_3_0_FILES    := $(call release_files,$(RTL_3_0),eco/rtl_3_0.sha256)

# Releases 1.0 to 2.0 run at 106 MHz from the design file design.json and the constraints without
# a release in their name. The 120 MHz grade, releases 3.0 to 3.2, has the mode constraints
# *_3_0.sdc, and release 3.2 has its own design file.
DESIGN_2_0   := design.json
FLOW_SDC     := constraints/func.sdc
FLOW_SDC_3_0 := constraints/func_3_0.sdc
SDC_FILES    := $(filter-out %_3_0.sdc,$(wildcard constraints/*.sdc))
SDC_FILES_3_0 := $(wildcard constraints/*.sdc)

export THREADS TOP BUILD PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEFS SLOW_LIBS FAST_LIBS DONT_USE FLOW_SDC

include tools/tools.mk

STAMP = $(PYTHON) scripts/stamp.py
comma := ,

.PHONY: all synth floorplan place clock-tree route gds routed-picture signoff release clock-report groute pictures \
        check-floorplan early equivalence clean-layout ir-maps FORCE
all: place

# RTL, BENCH AND MODEL
# The bench's expected results come from the model; tests/gen_cases.py writes them into
# tests/cases, where they are committed.
.PHONY: model-test unit cases signoff-ci
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

unit:
	SIM="$(UNIT_SIM)" sh tests/unit/run.sh

cases:
	$(PYTHON) tests/gen_cases.py

signoff-ci: tb-3.1
	signoff run signoff/$(TOP)_3_2.toml --only $(CI_CHECKS) --out build/signoff_ci -j $(THREADS)

CI_CHECKS ?= lock,design,bench,mutants,coverage

# RELEASE RTL
# Each copy is rewritten only where its content changes, so the synthesis stamps see no new date.
# $(1): copy, $(2): patches taken back in order, $(3): hashes, $(4): release
define release_copy
	@rm -rf $(1).new
	@mkdir -p $(1).new
	@cp --parents $(RTL_FILES) $(1).new
	@$(foreach patch,$(2),{ ! grep -q '^diff --git' $(patch) || patch -s -R -p1 -E -d $(1).new < $(patch); } &&) true
	@cd $(1).new && sha256sum --quiet --strict -c $(CURDIR)/$(3) \
	    || { echo "$(4): rtl/ less $(2) is not the RTL of $(3)"; exit 1; }
	@mkdir -p $(1)
	@rsync -rc --delete $(1).new/ $(1)/
	@rm -rf $(1).new
endef

.PHONY: frozen-rtl rtl-1.1 rtl-1.2 rtl-2.0 rtl-3.0 rtl-patch
frozen-rtl:
	$(call release_copy,$(FROZEN_RTL),eco/rtl_3_2.patch eco/rtl_3_0.patch eco/rtl_2_0.patch eco/rtl_1_2.patch eco/rtl_1_1.patch,eco/rtl_1_0.sha256,frozen-rtl)

rtl-1.1:
	$(call release_copy,$(RTL_1_1),eco/rtl_3_2.patch eco/rtl_3_0.patch eco/rtl_2_0.patch eco/rtl_1_2.patch,eco/rtl_1_1.sha256,rtl-1.1)

rtl-1.2:
	$(call release_copy,$(RTL_1_2),eco/rtl_3_2.patch eco/rtl_3_0.patch eco/rtl_2_0.patch,eco/rtl_1_2.sha256,rtl-1.2)

rtl-2.0:
	$(call release_copy,$(RTL_2_0),eco/rtl_3_2.patch eco/rtl_3_0.patch,eco/rtl_2_0.sha256,rtl-2.0)

rtl-3.0:
	$(call release_copy,$(RTL_3_0),eco/rtl_3_2.patch,eco/rtl_3_0.sha256,rtl-3.0)

# Release 3.2's RTL change since release 3.0, whose commit is 8dc7aa8. The patch's own header is
# kept above the diff.
rtl-patch:
	{ sed '/^diff --git/,$$d' eco/rtl_3_2.patch; git diff 8dc7aa8 -- rtl; } > eco/rtl_3_2.patch.new
	mv eco/rtl_3_2.patch.new eco/rtl_3_2.patch

# SYNTHESIS
# Release 1.0's frozen netlist comes from the 1.0 RTL.
$(STAMPS_1_0)/synth: frozen-rtl FORCE
	@$(PYTHON) scripts/release_rtl.py check $(RELEASE_RTL) $(FROZEN_RTL) $(FROZEN_RTL_FILES) \
	    --what "release 1.0's database $(LAYOUT_1_0)"
	@$(STAMP) $@ $(DESIGN_2_0) $(FROZEN_RTL_FILES) $(SDC_FILES) tools/synth.tcl $(KIT) scripts/release_rtl.py \
	    -- "$(DONT_USE)" "$(TOOL_VERSIONS)"

$(LAYOUT_1_0)/synth/$(TOP).v: $(STAMPS_1_0)/synth
	@mkdir -p $(LAYOUT_1_0)/logs $(LAYOUT_1_0)/synth
	@rm -f $(LAYOUT_1_0)/synth/rtl.sha256
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(FROZEN_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(LAYOUT_1_0)/synth \
	    $(SYNTHESIZE) > $(LAYOUT_1_0)/logs/synth.log 2>&1 || { tail -20 $(LAYOUT_1_0)/logs/synth.log; exit 1; }
	@$(PYTHON) scripts/release_rtl.py write $(FROZEN_RTL) $(FROZEN_RTL_FILES) > $(LAYOUT_1_0)/synth/rtl.sha256
	@grep -h "^cells\|^area\|^worst" $(LAYOUT_1_0)/logs/synth.log

# Release 1.2's netlist comes from the 1.2 RTL.
STAMPS_1_2 := $(LAYOUT_1_2)/stamps

$(STAMPS_1_2)/synth: rtl-1.2 FORCE
	@$(PYTHON) scripts/release_rtl.py check $(RELEASE_RTL_1_2) $(RTL_1_2) $(RTL_1_2_FILES) \
	    --what "release 1.2's database $(LAYOUT_1_2)"
	@$(STAMP) $@ $(DESIGN_2_0) $(RTL_1_2_FILES) $(SDC_FILES) tools/synth.tcl $(KIT) scripts/release_rtl.py \
	    -- "$(DONT_USE)" "$(TOOL_VERSIONS)"

$(LAYOUT_1_2)/synth/$(TOP).v: $(STAMPS_1_2)/synth
	@mkdir -p $(LAYOUT_1_2)/logs $(LAYOUT_1_2)/synth
	@rm -f $(LAYOUT_1_2)/synth/rtl.sha256
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_1_2_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(LAYOUT_1_2)/synth \
	    $(SYNTHESIZE) > $(LAYOUT_1_2)/logs/synth.log 2>&1 || { tail -20 $(LAYOUT_1_2)/logs/synth.log; exit 1; }
	@$(PYTHON) scripts/release_rtl.py write $(RTL_1_2) $(RTL_1_2_FILES) > $(LAYOUT_1_2)/synth/rtl.sha256
	@grep -h "^cells\|^area\|^worst" $(LAYOUT_1_2)/logs/synth.log

# Release 2.0's netlist comes from the 2.0 RTL.
STAMPS_2_0 := $(LAYOUT_2_0)/stamps

$(STAMPS_2_0)/synth: rtl-2.0 FORCE
	@$(PYTHON) scripts/release_rtl.py check $(RELEASE_RTL_2_0) $(RTL_2_0) $(RTL_2_0_FILES) \
	    --what "release 2.0's database $(LAYOUT_2_0)"
	@$(STAMP) $@ $(DESIGN_2_0) $(RTL_2_0_FILES) $(SDC_FILES) tools/synth.tcl $(KIT) scripts/release_rtl.py \
	    -- "$(DONT_USE)" "$(TOOL_VERSIONS)"

$(LAYOUT_2_0)/synth/$(TOP).v: $(STAMPS_2_0)/synth
	@mkdir -p $(LAYOUT_2_0)/logs $(LAYOUT_2_0)/synth
	@rm -f $(LAYOUT_2_0)/synth/rtl.sha256
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_2_0_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(LAYOUT_2_0)/synth \
	    $(SYNTHESIZE) > $(LAYOUT_2_0)/logs/synth.log 2>&1 || { tail -20 $(LAYOUT_2_0)/logs/synth.log; exit 1; }
	@$(PYTHON) scripts/release_rtl.py write $(RTL_2_0) $(RTL_2_0_FILES) > $(LAYOUT_2_0)/synth/rtl.sha256
	@grep -h "^cells\|^area\|^worst" $(LAYOUT_2_0)/logs/synth.log

# Release 3.2's netlist comes from rtl/.
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(wildcard $(DESIGN)) $(RTL_FILES) $(SDC_FILES_3_0) tools/synth.tcl $(KIT) -- "$(DONT_USE)" "$(TOOL_VERSIONS)"

$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/logs $(BUILD)/synth
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC_3_0) SYNTH_OUT=$(BUILD)/synth \
	    $(SYNTHESIZE) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(BUILD)/logs/synth.log

synth: $(BUILD)/synth/$(TOP).v

# Release 1.1's RTL, synthesized again: release 1.1's reference for the functional ECO's netlist.
SYNTH_1_1 := build/synth_1_1

$(SYNTH_1_1)/stamp: rtl-1.1 FORCE
	@$(call release_only,synth-1.1)
	@$(STAMP) $@ $(DESIGN_2_0) $(RTL_1_1_FILES) $(SDC_FILES) tools/synth.tcl $(KIT) -- "$(DONT_USE)" "$(TOOL_VERSIONS)"

$(SYNTH_1_1)/$(TOP).v: $(SYNTH_1_1)/stamp
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_1_1_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_1_1) \
	    $(SYNTHESIZE) > $(SYNTH_1_1)/synth.log 2>&1 || { tail -20 $(SYNTH_1_1)/synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(SYNTH_1_1)/synth.log

.PHONY: synth-1.1
synth-1.1: $(SYNTH_1_1)/$(TOP).v

# LAYOUT
# Each stage reads the database of the one before and writes its own, as .odb and .def:
# stage, script, what it reads.
LAYOUT_STAGES := 1_floorplan,floorplan,synth/$(TOP).v \
                 2_scan,scan_swap,1_floorplan.odb \
                 3_grid,power_grid,2_scan.odb \
                 4_global,place,3_grid.odb \
                 5_stitched,scan_stitch,4_global.odb \
                 6_placed,place,5_stitched.odb \
                 7_groute,route,6_placed.odb \
                 8_clock_tree,clock_tree,6_placed.odb \
                 9_groute,route,8_clock_tree.odb \
                 10_routed,detail_route,9_groute.odb
# Scripts that the stages of releases 1.2 to 3.2 source besides their own, in the scripts' folder;
# the routed stage of releases 2.0 and 3.2 also sources the timing scenes.
stage_sources_clock_tree   := spares.tcl
stage_sources_route        := port_diodes.tcl
stage_sources_detail_route := antenna_check.tcl port_diodes.tcl

# $(1): stage, $(2): script, $(3): input, $(4): folder, $(5): scripts' folder, $(6): check before the run,
# $(7): constraints
define layout_stage
$(4)/stamps/$(1): $(4)/$(3) FORCE
	@$(STAMP) $$@ $(4)/$(3) $(5)/setup.tcl $(5)/$(2).tcl $(if $(filter-out flow/release_1_0,$(5)),$(addprefix $(5)/,$(stage_sources_$(2)))) \
	    $(if $(filter detail_route,$(2)),$(wildcard $(5)/timing_scenes.tcl)) $(7) $(KIT) tools/stage.tcl -- "$(TOOL_VERSIONS)"

$(4)/$(1).odb: $(4)/stamps/$(1)
	@mkdir -p $(4)/logs
	@$(6)
	BUILD=$(4) PLACE_STEP=$(if $(filter 4_global,$(1)),global,final) ROUTE_STEP=global ROUTE_INPUT=$(basename $(3)) \
	    NETLIST=$(4)/synth/$(TOP).v $(call LAYOUT,$(5)/$(2).tcl) > $(4)/logs/$(1).log 2>&1 || { tail -30 $(4)/logs/$(1).log; exit 1; }
endef

field = $(word $(1),$(subst $(comma), ,$(2)))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(call field,1,$(stage)),$(call field,2,$(stage)),$(call field,3,$(stage)),$(LAYOUT_1_0),flow/release_1_0,$(release_rtl_check),$(SDC_FILES))))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(call field,1,$(stage)),$(call field,2,$(stage)),$(call field,3,$(stage)),$(LAYOUT_1_2),flow/release_1_2,$(release_rtl_check_1_2),$(SDC_FILES))))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(call field,1,$(stage)),$(call field,2,$(stage)),$(call field,3,$(stage)),$(LAYOUT_2_0),flow/release_2_0,$(release_rtl_check_2_0),$(SDC_FILES))))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(call field,1,$(stage)),$(call field,2,$(stage)),$(call field,3,$(stage)),$(BUILD),flow,true,$(SDC_FILES_3_0))))

.PHONY: place-1.0 route-1.0 gds-1.0
place-1.0: $(LAYOUT_1_0)/6_placed.odb
	@$(call release_only,place-1.0)

route-1.0: $(LAYOUT_1_0)/10_routed.odb
	@$(call release_only,route-1.0)
	@grep -h "^router violations\|^worst\|^tns" $(LAYOUT_1_0)/logs/10_routed.log

floorplan: $(BUILD)/3_grid.odb

place: $(BUILD)/6_placed.odb
	@grep -h "^utilization over\|^worst\|^tns" $(BUILD)/logs/6_placed.log

clock-tree: $(BUILD)/8_clock_tree.odb
	@grep -h "CTS-0901\|^axil_clk\|^worst" $(BUILD)/logs/8_clock_tree.log

route: $(BUILD)/10_routed.odb
	@grep -h "^router violations\|^worst\|^tns" $(BUILD)/logs/10_routed.log

# GDS
# The routed DEF is streamed with the cells' and SRAMs' own layouts.
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# $(1): folder, $(2): check before the run
define layout_gds
$(1)/stamps/gds: $(1)/10_routed.odb FORCE
	@$(STAMP) $$@ $(1)/10_routed.def scripts/merge_gds.py $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	    $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP)

$(1)/$(TOP).gds: $(1)/stamps/gds
	@$(2)
	$(PYTHON) scripts/merge_gds.py $(1)/10_routed.def $$@ --top $(TOP) --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --layouts $(CELL_GDS) $(SRAM_GDS) \
	    > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
endef
$(eval $(call layout_gds,$(LAYOUT_1_0),$(release_rtl_check)))
$(eval $(call layout_gds,$(LAYOUT_1_2),$(release_rtl_check_1_2)))
$(eval $(call layout_gds,$(LAYOUT_2_0),$(release_rtl_check_2_0)))
$(eval $(call layout_gds,$(BUILD),true))

gds-1.0: $(LAYOUT_1_0)/$(TOP).gds
	@$(call release_only,gds-1.0)

.PHONY: place-1.2 gds-1.2
place-1.2: $(LAYOUT_1_2)/6_placed.odb
	@$(call release_only,place-1.2)

gds-1.2: $(LAYOUT_1_2)/$(TOP).gds
	@$(call release_only,gds-1.2)

.PHONY: place-2.0 gds-2.0
place-2.0: $(LAYOUT_2_0)/6_placed.odb
	@$(call release_only,place-2.0)

gds-2.0: $(LAYOUT_2_0)/$(TOP).gds
	@$(call release_only,gds-2.0)

gds: $(BUILD)/$(TOP).gds

# ROUTED=... and ROUTED_REPORTS=... (below) draw another routed database, as release 1.1's.
routed-picture:
	@test -f $(ROUTED).def || { echo "no routed DEF $(ROUTED).def"; exit 1; }
	@mkdir -p $(ROUTED_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED).def PICTURE_PNG=$(ROUTED_REPORTS)/routed.png \
	    openroad -threads 1 -gui -no_splash scripts/routed_picture.tcl > $(ROUTED_REPORTS)/routed_picture.log 2>&1

# SIGN-OFF
# make signoff rebuilds release 1.1 from this checkout, since release 3.2's frozen ports, pins and
# outline are release 1.1's: release 1.0's frozen database, the sign-off's power and drop checks of
# it, from which the IR ECO takes its hot spots, the IR ECO and release 1.1's functional ECO. It
# rebuilds release 2.0 as well, then lays out release 3.2 and signs it off whole. Meanwhile the
# project's own checks run on its netlist: skew, insertion delay and SRAM lead per clock, the
# gate-level scan, reset and BIST runs and their broken copies, the bench runs beyond the sign-off's
# list, and the equivalence checker's proof of the routed netlist against its RTL. The IR maps, the
# flow's timing against the sign-off's and the pixel FIFO's crossing wires of releases 1.1 and 2.0
# under release 3.2's bound come last. Every part runs even after one has failed, and the whole
# run's log lies beside its folder. The configurations of releases 1.0 to 2.0 are not run whole
# here: their bench and rtl checks would judge their netlists against the RTL of rtl/, which is
# release 3.2's.
SIGNOFF_3_2 := build/signoff/release_3_2
SIGNOFF_OUT ?= $(SIGNOFF_3_2)
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run, to be committed with its record.
# The release bars compare the figures with that record, so make release runs after it, on the
# same build, and may not be combined with --record.
SIGNOFF_ARGS ?=
# The own checks take four threads beside the whole sign-off, which takes the rest. Most of a
# sign-off's time is its DRC, whose extra rules run on one core.
SIGNOFF_JOBS = $(shell echo $$(( $(THREADS) > 5 ? $(THREADS) - 4 : 1 )))
CLOCK_TARGETS := --clocks clk_core axil_clk pix_clk --corners slow fast --max-skew 0.6 --max-insertion 3.0 \
                 --lead-clock clk_core --lead-corner slow --min-lead 0.42 --max-lead 1.00

# The Python scripts that the sign-off and view targets run, whose packages python-needs names and
# imports before any long step. Their own tests run in CI and need pytest besides.
SIGNOFF_SCRIPTS := scripts/stamp.py scripts/design_files.py scripts/merge_gds.py scripts/ir_hotspots.py \
                   scripts/ir_map.py scripts/clock_report.py scripts/scan_chains.py scripts/netlist_faults.py \
                   scripts/check_views.py scripts/abstract_outline.py scripts/view_slack.py scripts/sdc_slack.py \
                   scripts/release_rtl.py

.PHONY: python-needs
python-needs:
	@$(PYTHON) scripts/python_needs.py $(SIGNOFF_SCRIPTS)

signoff: python-needs
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory release-1.1
	$(MAKE) --no-print-directory release-2.0
	$(MAKE) --no-print-directory gds tb-3.1
	status=0; \
	rm -f $(SIGNOFF_3_2).status; \
	( if signoff run signoff/$(TOP)_3_2.toml --out $(SIGNOFF_3_2) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    > $(SIGNOFF_3_2).log 2>&1; then echo 0; else echo 1; fi > $(SIGNOFF_3_2).status ) & \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory gate-checks || status=1; \
	$(MAKE) --no-print-directory gate-faults || status=1; \
	$(MAKE) --no-print-directory gate-bench-extra || status=1; \
	$(MAKE) --no-print-directory equivalence-routed THREADS=4 || status=1; \
	$(MAKE) --no-print-directory pointer-bound THREADS=4 || status=1; \
	wait; \
	tail -1 $(SIGNOFF_3_2).log; \
	test "$$(cat $(SIGNOFF_3_2).status 2>/dev/null)" = 0 || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	$(MAKE) --no-print-directory routed-timing THREADS=4 || status=1; \
	exit $$status

# RELEASES 1.0 TO 2.0
# Each rebuilds from this checkout, and its databases must equal the released ones byte for byte
# (eco/release_1_0.databases.sha256 and eco/release_1_1.databases.sha256, taken from run 18,
# eco/release_1_2.databases.sha256 from run 21 and eco/release_2_0.databases.sha256 from run 23).
IR_BEFORE := build/signoff/ir_before

.PHONY: release-1.0 release-1.1 release-1.2 release-2.0
release-1.0:
	@$(call release_only,release-1.0)
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory gds-1.0
	signoff run signoff/$(TOP).toml --only power,ir --out $(IR_BEFORE) -j $(THREADS) > $(IR_BEFORE).log 2>&1 \
	    || { tail -5 $(IR_BEFORE).log; exit 1; }
	$(MAKE) --no-print-directory eco-gds ECO_BEFORE=$(IR_BEFORE)
	sha256sum --strict -c eco/release_1_0.databases.sha256

release-1.1: release-1.0
	@$(call release_only,release-1.1)
	$(MAKE) --no-print-directory eco-1.1-gds synth-1.1
	sha256sum --strict -c eco/release_1_1.databases.sha256

# Release 1.2's layout from its own RTL and the frozen scripts of flow/release_1_2
release-1.2:
	@$(call release_only,release-1.2)
	$(MAKE) --no-print-directory gds-1.2
	sha256sum --strict -c eco/release_1_2.databases.sha256

# Release 2.0's layout from its own RTL and the frozen scripts of flow/release_2_0
release-2.0:
	@$(call release_only,release-2.0)
	$(MAKE) --no-print-directory gds-2.0
	sha256sum --strict -c eco/release_2_0.databases.sha256

# RELEASE 3.2 BENCHES
# Release 3.2's ID reads version 2, as release 3.1's does, while tb/ and tests/gate/ hold the benches
# that expect version 1. eco/tb_3_1.patch changes the top testbench's three version checks and the
# gate-level bench's one, in copies whose files must match eco/tb_3_1.sha256, and design_3_2.json
# names the copies.
TB_3_1       := build/tb_3_1
TB_3_1_FILES := tb/gingham_trk_tb.sv tests/gate/func_tb.sv

# $(1): copy, $(2): files, $(3): patch, $(4): hashes, $(5): target
define patched_copy
	@rm -rf $(1).new
	@mkdir -p $(1).new
	@cp --parents $(2) $(1).new
	@patch -s -p1 -d $(1).new < $(3)
	@cd $(1).new && sha256sum --quiet --strict -c $(CURDIR)/$(4) \
	    || { echo "$(5): the copy with $(3) is not that of $(4)"; exit 1; }
	@mkdir -p $(1)
	@rsync -rc --delete $(1).new/ $(1)/
	@rm -rf $(1).new
endef

.PHONY: tb-3.1
tb-3.1:
	$(call patched_copy,$(TB_3_1),$(TB_3_1_FILES),eco/tb_3_1.patch,eco/tb_3_1.sha256,tb-3.1)

# UNIT BENCHES ON BROKEN RTL
# The register unit bench on a copy of the slave whose ID bits flip ahead of the load condition,
# and the pixel input's unit bench on release 3.0's pixel input, whose port stays open into a core
# reset. Each must fail with its message.
UNIT_FAULTS := build/unit_faults
unit_regs_fault_message := rdata in reset: got 00000300
unit_pix_fault_message := pix_tready high in the core's reset

.PHONY: unit-regs-fault unit-pix-fault
unit-regs-fault:
	rm -rf $(UNIT_FAULTS)/regs
	mkdir -p $(UNIT_FAULTS)/regs
	cp --parents rtl/trk_regs.sv $(UNIT_FAULTS)/regs
	patch -s -p1 -d $(UNIT_FAULTS)/regs < tests/cases/regs_id_unloaded.patch
	sed 's|^rtl/trk_regs.sv$$|$(UNIT_FAULTS)/regs/rtl/trk_regs.sv|' tests/unit/trk_regs.f > $(UNIT_FAULTS)/regs/regs.f
	@if $(UNIT_SIM) -f $(UNIT_FAULTS)/regs/regs.f --top trk_regs_tb > $(UNIT_FAULTS)/regs/regs.log 2>&1; then \
	    echo "the register unit bench passed on the broken copy"; exit 1; fi
	@grep -q "$(unit_regs_fault_message)" $(UNIT_FAULTS)/regs/regs.log \
	    || { echo "the register unit bench failed without '$(unit_regs_fault_message)'"; tail -5 $(UNIT_FAULTS)/regs/regs.log; exit 1; }
	@echo "the broken copy fails as expected: $$(grep -m1 "$(unit_regs_fault_message)" $(UNIT_FAULTS)/regs/regs.log)"

unit-pix-fault: rtl-3.0
	@mkdir -p $(UNIT_FAULTS)/pix_if
	grep -v '^rtl/trk_sync_clear.sv$$' tests/unit/trk_pix_if.f \
	    | sed 's|^rtl/trk_pix_if.sv$$|$(RTL_3_0)/rtl/trk_pix_if.sv|' > $(UNIT_FAULTS)/pix_if/pix_if.f
	@if $(UNIT_SIM) -f $(UNIT_FAULTS)/pix_if/pix_if.f --top trk_pix_if_tb > $(UNIT_FAULTS)/pix_if/pix_if.log 2>&1; then \
	    echo "the pixel input's unit bench passed on release 3.0's pixel input"; exit 1; fi
	@grep -q "$(unit_pix_fault_message)" $(UNIT_FAULTS)/pix_if/pix_if.log \
	    || { echo "the pixel input's unit bench failed without '$(unit_pix_fault_message)'"; tail -5 $(UNIT_FAULTS)/pix_if/pix_if.log; exit 1; }
	@echo "release 3.0's pixel input fails as expected: $$(grep -m1 "$(unit_pix_fault_message)" $(UNIT_FAULTS)/pix_if/pix_if.log)"

# PIXEL FIFO POINTERS AT HALF THE CORE PERIOD
# Releases 1.1 and 2.0 were signed off with the pointer and handshake wires of the crossing
# constraints bounded by 9.433 ns. Each release's configuration extracts its own routed DEF, with
# nothing else run, since its bench and rtl checks would judge it against the RTL of rtl/. Every
# mode at every corner is then timed on that extraction with those wires bounded by half the
# mode's core period instead, a session each, a mode's corners side by side.
POINTER_OUT          := build/pointer_bound
POINTER_DEF_1_1      ?= $(ECO11_OUT).def
POINTER_DEF_2_0      ?= $(LAYOUT_2_0)/10_routed.def
POINTER_SIGNOFF_1_1  ?= build/signoff/pointer_1_1
POINTER_SIGNOFF_2_0  ?= build/signoff/pointer_2_0
POINTER_RUNS          = 1_1:$(POINTER_DEF_1_1):$(POINTER_SIGNOFF_1_1) 2_0:$(POINTER_DEF_2_0):$(POINTER_SIGNOFF_2_0)

.PHONY: pointer-bound pointer-bound-timing
pointer-bound:
	@$(call release_only,pointer-bound)
	@test -f $(ECO11_OUT).def || { echo "pointer-bound: no $(ECO11_OUT).def, make release-1.1 first"; exit 1; }
	@test -f $(LAYOUT_2_0)/10_routed.def || { echo "pointer-bound: no $(LAYOUT_2_0)/10_routed.def, make release-2.0 first"; exit 1; }
	@mkdir -p $(POINTER_OUT)
	for release in 1_1 2_0; do \
	    signoff run signoff/$(TOP)_$$release.toml --only parasitics --out build/signoff/pointer_$$release -j 4 \
	        > $(POINTER_OUT)/signoff_$$release.log 2>&1 || { tail -5 $(POINTER_OUT)/signoff_$$release.log; exit 1; }; \
	    tail -2 $(POINTER_OUT)/signoff_$$release.log; \
	done
	$(MAKE) --no-print-directory pointer-bound-timing

pointer-bound-timing:
	rm -rf $(POINTER_OUT)/timing
	for run in $(POINTER_RUNS); do \
	    IFS=: read -r release def signoff <<< "$$run"; \
	    test -f $$def || { echo "pointer-bound: no $$def"; exit 1; }; \
	    mkdir -p $(POINTER_OUT)/timing/$$release; \
	    for mode in $(TIMING_MODES); do \
	        sessions=""; \
	        for corner in $(VIEWS_CORNERS); do \
	            out=$(POINTER_OUT)/timing/$$release/$${mode}_$$corner; \
	            ( POINTER_RELEASE=$${release/_/.} POINTER_MODE=$$mode POINTER_CORNER=$$corner POINTER_DEF=$$def \
	                POINTER_SPEF=$$signoff/parasitics/$$corner.spef POINTER_SDC=constraints/$$mode.sdc POINTER_OUT=$$out.txt \
	                $(views_libs) openroad -no_splash -no_init -threads 1 -exit flow/pointer_bound_timing.tcl > $$out.log 2>&1 \
	                || { echo "pointer-bound: release $${release/_/.}, the session of $$mode at $$corner failed"; \
	                     grep -m1 "^Error" $$out.log; exit 1; } ) & sessions="$$sessions $$!"; \
	        done; \
	        for session in $$sessions; do wait $$session || exit 1; done; \
	    done; \
	done
	cat $(POINTER_OUT)/timing/*/*.txt > $(POINTER_OUT)/endpoints.txt
	awk -F'\t' '$$4 == "worst"' $(POINTER_OUT)/endpoints.txt | tee $(POINTER_OUT)/worst.txt
	awk -F'\t' '$$4 != "worst" && (!($$1 in low) || $$7 < low[$$1]) { low[$$1] = $$7; wire[$$1] = $$5 " to " $$4 " in " $$2 " at " $$3 } \
	    END { for (release in low) printf "release %s: worst %+.4f ns, %s, %s\n", release, low[release], wire[release], \
	        low[release] < 0 ? "the half-period bound is not met" : "the half-period bound holds" }' \
	    $(POINTER_OUT)/endpoints.txt | sort | tee $(POINTER_OUT)/verdict.txt
	@! grep -q "is not met" $(POINTER_OUT)/verdict.txt

# RELEASE
# Release 3.2 under the release bars, in a folder of its own, on the build of make signoff.
release: python-needs
	@mkdir -p build/signoff
	signoff run signoff/$(TOP)_3_2.toml --out build/signoff/release_3_2_bars -j $(THREADS) --release \
	    > build/signoff/release_3_2_bars.log 2>&1 || { tail -3 build/signoff/release_3_2_bars.log; exit 1; }
	@tail -1 build/signoff/release_3_2_bars.log

# The sign-off's pin voltages of each rail, drawn over the outline with the taps, and the drop at
# the worst pin, the L's inner corner and the lower band's east end.
# ROUTED=... and ROUTED_REPORTS=... take another routed database, as the IR ECO's.
ROUTED         ?= $(BUILD)/10_routed
ROUTED_REPORTS ?= $(BUILD)/reports

ir-maps:
	@mkdir -p $(ROUTED_REPORTS)
	for net in VDD VSS; do \
	    $(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT)/ir/$$net.voltage.csv $(ROUTED).def \
	        $(ROUTED_REPORTS)/ir_$$net.png --net $$net --lef $(SRAM_LEFS) || exit 1; \
	done | tee $(ROUTED_REPORTS)/ir_maps.txt

clock-report: $(ROUTED).odb
	@mkdir -p $(ROUTED_REPORTS)
	ROUTED_DB=$(ROUTED).odb ARRIVALS=$(ROUTED_REPORTS)/clock_arrivals.txt PLACE_STEP=final \
	    $(call LAYOUT,flow/clock_arrivals.tcl) > $(ROUTED_REPORTS)/clock_arrivals.log 2>&1 \
	    || { tail -20 $(ROUTED_REPORTS)/clock_arrivals.log; exit 1; }
	$(PYTHON) scripts/clock_report.py $(ROUTED_REPORTS)/clock_arrivals.txt $(CLOCK_TARGETS) \
	    | tee $(ROUTED_REPORTS)/clock_report.txt

# RELEASE 2.0 AT 120 MHZ
# Release 2.0's routed netlist, with the sign-off's extraction of its DEF at the slow corner, timed
# under release 3.0's func constraints, and its endpoints short of +0.15 ns listed by group.
GRADE_DIR := build/grade_2_0

.PHONY: grade-2.0
grade-2.0:
	@$(call release_only,grade-2.0)
	$(MAKE) --no-print-directory gds-2.0
	@mkdir -p $(GRADE_DIR)
	signoff run signoff/$(TOP)_2_0.toml --only parasitics --out $(GRADE_DIR)/signoff -j $(THREADS) \
	    > $(GRADE_DIR)/signoff.log 2>&1 || { tail -5 $(GRADE_DIR)/signoff.log; exit 1; }
	GRADE_NETLIST=$(LAYOUT_2_0)/10_routed.v GRADE_SPEF=$(GRADE_DIR)/signoff/parasitics/slow_1p08V_125C.spef \
	    GRADE_SDC=constraints/func_3_0.sdc GRADE_OUT=$(GRADE_DIR) sta -exit flow/grade_timing.tcl \
	    > $(GRADE_DIR)/sta.log 2>&1 || { tail -5 $(GRADE_DIR)/sta.log; exit 1; }
	@cat $(GRADE_DIR)/summary.txt
	$(PYTHON) scripts/timing_groups.py $(GRADE_DIR)/endpoints.rpt --under 0.15 | tee $(GRADE_DIR)/groups.txt

# JUDGING A PLACEMENT
# A global route of the placed design gives the congestion map; the layout picture and the count
# of nets that cross each SRAM row go with it into the run records.
groute: $(BUILD)/7_groute.odb
	@grep -h "GRT-9010\|^worst\|^tns" $(BUILD)/logs/7_groute.log

pictures: $(BUILD)/7_groute.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_placed.def PICTURE_PNG=$(BUILD)/reports/layout.png \
	    openroad -gui -no_splash scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	$(PYTHON) scripts/congestion_map.py $(BUILD)/reports/congestion.rpt $(BUILD)/6_placed.def \
	    $(BUILD)/reports/congestion.png --lef $(SRAM_LEFS)
	$(PYTHON) scripts/row_crossings.py $(BUILD)/6_placed.def --lef $(CELL_LEF) $(SRAM_LEFS) \
	    | tee $(BUILD)/reports/crossings.txt

# CHECKS
# The floorplan check holds the placed DEF to the floorplan and scan targets, and is seen to fail
# on a small bad floorplan. The frozen L was sized for 53% with one unit. Release 3.2 fills it with
# two units at 120 MHz, and its ceiling is the plan's: macros and 960,000 um2 of cells, its cell
# area target, over the L.
RELEASE_UTILIZATION := 0.563

check-floorplan: $(BUILD)/6_placed.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/6_placed.def --lef $(CELL_LEF) $(SRAM_LEFS) \
	    --log $(BUILD)/logs/6_placed.log --utilization $(RELEASE_UTILIZATION)
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_floorplan.py

early: $(BUILD)/6_placed.odb
	signoff run signoff/$(TOP)_3_2.toml --early $(BUILD)/6_placed.def --out build/signoff_early -j $(THREADS)

$(STAMPS)/equivalence: $(BUILD)/6_placed.odb FORCE
	@$(STAMP) $@ $(BUILD)/6_placed.v $(BUILD)/synth/$(TOP).v $(RTL_FILES) tools/equivalence.sh -- "$(TOOL_VERSIONS)"

$(BUILD)/equivalence/passed: $(STAMPS)/equivalence
	@rm -f $@
	$(EQUIVALENCE) $(BUILD)/6_placed.v $(BUILD)/synth/stages $(BUILD)/equivalence $(RTL_FILES)
	@touch $@

equivalence: $(BUILD)/equivalence/passed

# Release 3.2's routed netlist against the RTL, guided by its own synthesis's inner stages.
.PHONY: equivalence-routed
equivalence-routed:
	@test -f $(BUILD)/10_routed.v || { echo "no release 3.2 netlist $(BUILD)/10_routed.v: make route first"; exit 1; }
	$(EQUIVALENCE) $(BUILD)/10_routed.v $(BUILD)/synth/stages build/equivalence_routed $(RTL_FILES)

# BENCH RUNS OUTSIDE SIGN-OFF
# Each run's log is in build/bench; a run passes when its last line is BENCH PASS. The simulator
# is named in tools/tools.mk as BENCH_SIM.
BENCH_DIR   := build/bench
BENCH_RUNS  := $(shell $(PYTHON) scripts/design_files.py $(DESIGN) bench-runs)
BENCH_UNITS ?= 1 3
# Every bench, at register-transfer or gate level, runs at the design file's core period, as the
# sign-off's bench does.
CORE_PERIOD := $(shell $(PYTHON) scripts/design_files.py $(DESIGN) period)
# The top testbench is the design file's, and the gate-level bench lies beside it: release 3.2's
# design file names the patched copies of both.
TOP_BENCH  := $(shell $(PYTHON) scripts/design_files.py $(DESIGN) bench-files)
GATE_BENCH := $(patsubst %tb/gingham_trk_tb.sv,%,$(TOP_BENCH))tests/gate/func_tb.sv
bench_period = +period_ns=$(CORE_PERIOD)
bench_models = -f tests/gate/kit_models.f $(GATE_SRAM)

# $(1): log, $(2): RTL files, $(3): plusargs
bench_run = $(BENCH_SIM) $(bench_models) $(2) $(TOP_BENCH) $(bench_period) $(3) > $(1) 2>&1

# A run passes only when the simulator ends without an error, so that no assertion of the RTL or of
# a bound checker fired, and the bench's last line is BENCH PASS. A bench that ends in BENCH PASS
# after an assertion has fired (mutant 17's resets run at release 2.0) fails. bench_sim runs the
# simulator ($(1) to $(3) as bench_run, or a whole command as $(4)) and keeps its exit status.
bench_sim = sim_status=0; $(if $(4),$(4),$(call bench_run,$(1),$(2),$(3))) || sim_status=$$?
bench_passed = { test $$sim_status -eq 0 && ! grep -q "assertion failed" $(1) && [ "$$(tail -1 $(1))" = "BENCH PASS" ]; }
bench_failure = $$(grep -m1 "ERROR" $(1) || tail -1 $(1))

.PHONY: bench-units $(BENCH_UNITS:%=bench-units-%) bench-faults bench-status

# Every sign-off run with another butterfly count, which the ID register reports to the bench.
bench-units:
	status=0; \
	for units in $(BENCH_UNITS); do $(MAKE) --no-print-directory bench-units-$$units || status=1; done; \
	exit $$status

$(BENCH_UNITS:%=bench-units-%): bench-units-%: tb-3.1
	@mkdir -p $(BENCH_DIR)/units_$*
	sed 's/^\(    parameter int N_BFLY = \)2$$/\1$*/' rtl/$(TOP).sv > $(BENCH_DIR)/units_$*/$(TOP).sv
	@grep -q "^    parameter int N_BFLY = $*$$" $(BENCH_DIR)/units_$*/$(TOP).sv \
	    || { echo "rtl/$(TOP).sv has no default N_BFLY of 2 to change"; exit 1; }
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/units_$*/$$run.log; \
	    $(call bench_sim,$$log,$(patsubst rtl/$(TOP).sv,$(BENCH_DIR)/units_$*/$(TOP).sv,$(RTL_FILES)),+test=$$run); \
	    if $(call bench_passed,$$log); then echo "units $* $$run: pass"; \
	    else echo "units $* $$run: FAIL ($(call bench_failure,$$log))"; status=1; fi; \
	done; \
	exit $$status

# The planner port rules on broken handshakes: the mbist run must fail with each rule's message.
# The pixel port's bound, one pix_clk edge early, must fail mbist_pulse, whose first BIST entry
# leaves pix_tready high at the last edge that the interface allows.
planner_fault_message_withdraw := plan_out offer [0-9a-f]* withdrawn or changed before it was taken
planner_fault_message_ready    := plan_in_ready high during memory BIST
planner_fault_message_offer    := new plan_out offer [0-9a-f]* during memory BIST
pixel_fault_message            := pix_tready high at pix_clk edge 4 after mbist_en rose

bench-faults: tb-3.1
	@mkdir -p $(BENCH_DIR)/faults
	@status=0; \
	for fault in withdraw ready offer; do \
	    log=$(BENCH_DIR)/faults/$$fault.log; \
	    $(call bench_run,$$log,$(RTL_FILES),+test=mbist +planner_fault=$$fault) || true; \
	    case $$fault in \
	        withdraw) message="$(planner_fault_message_withdraw)" ;; \
	        ready) message="$(planner_fault_message_ready)" ;; \
	        offer) message="$(planner_fault_message_offer)" ;; \
	    esac; \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] || ! grep -q "BENCH FAIL" $$log; then \
	        echo "planner fault $$fault: the bench passed"; status=1; \
	    elif ! grep -q "ERROR $$message" $$log; then \
	        echo "planner fault $$fault: failed without '$$message'"; grep -m3 ERROR $$log; status=1; \
	    else echo "planner fault $$fault fails as expected: $$(grep -m1 "ERROR $$message" $$log)"; fi; \
	done; \
	log=$(BENCH_DIR)/faults/pixel_close.log; \
	$(call bench_run,$$log,$(RTL_FILES),+define+PIXEL_CLOSE_TIGHT +test=mbist_pulse) || true; \
	if [ "$$(tail -1 $$log)" = "BENCH PASS" ] || ! grep -q "BENCH FAIL" $$log; then \
	    echo "pixel close one edge early: the bench passed"; status=1; \
	elif ! grep -q "ERROR $(pixel_fault_message)" $$log; then \
	    echo "pixel close one edge early: failed without '$(pixel_fault_message)'"; grep -m3 ERROR $$log; status=1; \
	else echo "pixel close one edge early fails as expected: $$(grep -m1 "ERROR $(pixel_fault_message)" $$log)"; fi; \
	exit $$status

# STATUS read back to back across BIST exits (R35). The sign-off takes at most twelve bench runs,
# so this thirteenth runs here.
bench-status: tb-3.1
	@mkdir -p $(BENCH_DIR)/status
	@log=$(BENCH_DIR)/status/mbist_status.log; \
	$(call bench_sim,$$log,$(RTL_FILES),+test=mbist_status); \
	if $(call bench_passed,$$log); then echo "mbist_status: pass"; \
	else echo "mbist_status: FAIL ($(call bench_failure,$$log))"; exit 1; fi

# Checkers bound into the block, over the twelve sign-off runs, which all have idle stretches: the
# window's gated clock must not rise in a cycle where the window is idle, and every SRAM enable must
# be one that a request to the crossbar names, which also counts the product pass's reads of each
# bank of B1. Pixel beats and job starts must reach the engine only while its pass sequencer is
# idle. A run passes with BENCH PASS last and the three reports, idle cycles counted with no edge
# among them and access and engine cycles counted with no error.
BENCH_CHECKERS := tests/rtl/window_clock_check.sv tests/rtl/xbar_access_check.sv tests/rtl/engine_use_check.sv

.PHONY: bench-checkers
bench-checkers: tb-3.1
	@mkdir -p $(BENCH_DIR)/checkers
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/checkers/$$run.log; \
	    $(call bench_sim,$$log,$(RTL_FILES) $(BENCH_CHECKERS),+test=$$run); \
	    window="$$(grep -h "^WINDOW CLOCK" $$log || true)"; \
	    access="$$(grep -h "^XBAR ACCESS" $$log || true)"; \
	    engine="$$(grep -h "^ENGINE USE" $$log || true)"; \
	    if $(call bench_passed,$$log) \
	       && echo "$$window" | grep -q "^WINDOW CLOCK idle cycles [1-9][0-9]* edges 0," \
	       && echo "$$access" | grep -q "^XBAR ACCESS cycles [1-9][0-9]* errors 0," \
	       && echo "$$engine" | grep -q "^ENGINE USE cycles [1-9][0-9]* errors 0,"; then \
	        echo "$$run: pass, $$window; $$access; $$engine"; \
	    else echo "$$run: FAIL ($$(grep -m1 ERROR $$log || echo "reports '$$window' '$$access' '$$engine'"))"; status=1; fi; \
	done; \
	exit $$status

# MUTANT PROOFS
# Survivors whose ports never differ in the bench are each proved equal to the design, or shown a
# difference, by the equivalence checker: the mutant's patch from tests/mutants is applied to a
# copy of the RTL, which is synthesized and compared with the unmutated RTL.
MUTANTS_TO_PROVE := 16 96
MUTANT_DIR       := build/mutants

.PHONY: mutant-proofs $(MUTANTS_TO_PROVE:%=mutant-proof-%)
mutant-proofs:
	status=0; \
	for number in $(MUTANTS_TO_PROVE); do \
	    $(MAKE) --no-print-directory mutant-proof-$$number || status=1; \
	done; \
	exit $$status

$(MUTANTS_TO_PROVE:%=mutant-proof-%): mutant-proof-%: tests/mutants/%.patch tb-3.1
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/rtl
	cp --parents $(RTL_FILES) $(MUTANT_DIR)/$*/rtl
	patch -s -d $(MUTANT_DIR)/$*/rtl -p1 < tests/mutants/$*.patch
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(addprefix $(MUTANT_DIR)/$*/rtl/,$(RTL_FILES))" SYNTH_SDC=$(FLOW_SDC) \
	    SYNTH_OUT=$(MUTANT_DIR)/$*/synth $(SYNTHESIZE) > $(MUTANT_DIR)/$*/synth.log 2>&1 \
	    || { tail -20 $(MUTANT_DIR)/$*/synth.log; exit 1; }
	$(MUTANT_EQUIVALENCE) $(MUTANT_DIR)/$*/synth/$(TOP).v $(MUTANT_DIR)/$*/synth/stages $(MUTANT_DIR)/$*/equivalence \
	    $(RTL_FILES) | tee $(MUTANT_DIR)/$*/verdict.txt

# The survivors under the bound checkers: the patch is applied to a copy of the RTL, and the run
# must fail with the checker's message.
# Mutant 17 of release 2.0's draw takes the sequencer and the window out of the engine's idle. In
# the resets run a capture then releases the stop of a band in its mean pass and sends its beats to
# the reference SRAMs while that band's passes still read them.
MUTANT_BENCHES          := 16 96 17
mutant_bench_run_16     := workload
mutant_bench_message_16 := window clock: the gated clock rose in a cycle where the window is idle
mutant_bench_run_96     := workload
mutant_bench_message_96 := xbar access: spectrum SRAMs enabled 11000010
mutant_bench_run_17     := resets
mutant_bench_message_17 := engine use: a pixel beat while the pass sequencer runs

.PHONY: mutant-benches $(MUTANT_BENCHES:%=mutant-bench-%)
mutant-benches: $(MUTANT_BENCHES:%=mutant-bench-%)

$(MUTANT_BENCHES:%=mutant-bench-%): mutant-bench-%: tests/mutants/%.patch tb-3.1
	rm -rf $(MUTANT_DIR)/$*/bench
	mkdir -p $(MUTANT_DIR)/$*/bench/rtl
	cp --parents $(RTL_FILES) $(MUTANT_DIR)/$*/bench/rtl
	patch -s -d $(MUTANT_DIR)/$*/bench/rtl -p1 < tests/mutants/$*.patch
	@log=$(MUTANT_DIR)/$*/bench/$(mutant_bench_run_$*).log; \
	$(call bench_run,$$log,$(addprefix $(MUTANT_DIR)/$*/bench/rtl/,$(RTL_FILES)) $(BENCH_CHECKERS),+test=$(mutant_bench_run_$*)) || true; \
	if [ "$$(tail -1 $$log)" = "BENCH PASS" ] || ! grep -q "BENCH FAIL" $$log; then \
	    echo "mutant $*: $(mutant_bench_run_$*) passed"; exit 1; \
	elif ! grep -q "ERROR $(mutant_bench_message_$*)" $$log; then \
	    echo "mutant $*: $(mutant_bench_run_$*) failed without '$(mutant_bench_message_$*)'"; grep -m3 ERROR $$log; exit 1; \
	else echo "mutant $* caught: $$(grep -m1 "ERROR $(mutant_bench_message_$*)" $$log)"; fi

# The verdict of the bench targets above on a run in which an RTL assertion fires: mutant 17's
# resets run, without the bound checkers, ends in BENCH PASS while the engine's own assertion fires
# thousands of times, and must fail.
.PHONY: bench-verdict-check
bench-verdict-check: tests/mutants/17.patch tb-3.1
	rm -rf $(MUTANT_DIR)/17/verdict
	mkdir -p $(MUTANT_DIR)/17/verdict/rtl
	cp --parents $(RTL_FILES) $(MUTANT_DIR)/17/verdict/rtl
	patch -s -d $(MUTANT_DIR)/17/verdict/rtl -p1 < tests/mutants/17.patch
	@log=$(MUTANT_DIR)/17/verdict/resets.log; \
	$(call bench_sim,$$log,$(addprefix $(MUTANT_DIR)/17/verdict/rtl/,$(RTL_FILES)),+test=resets); \
	if $(call bench_passed,$$log); then echo "mutant 17: the resets run passes the bench targets' verdict"; exit 1; \
	elif ! grep -q "trk_engine.sv:[0-9]*: .*assertion failed" $$log; then \
	    echo "mutant 17: the resets run failed without the engine's assertion"; tail -3 $$log; exit 1; \
	else echo "mutant 17 fails the verdict: $$(grep -c "assertion failed" $$log) assertion failures, last line '$$(tail -1 $$log)'"; fi

# Release 1.2's draw leaves mutant 20 alive, which inverts the reset at the scan bypass: the bench
# never runs with test_mode high. The reset synchronizer's unit bench drives the bypass and must
# fail on the mutant's copy.
mutant_unit_message_20 := ERROR bypass step

.PHONY: mutant-unit-20
mutant-unit-20: tests/mutants/20.patch
	rm -rf $(MUTANT_DIR)/20/unit
	mkdir -p $(MUTANT_DIR)/20/unit
	cp --parents rtl/trk_reset_sync.sv $(MUTANT_DIR)/20/unit
	patch -s -d $(MUTANT_DIR)/20/unit -p1 < tests/mutants/20.patch
	sed 's|^rtl/trk_reset_sync.sv$$|$(MUTANT_DIR)/20/unit/rtl/trk_reset_sync.sv|' tests/unit/trk_reset_sync.f > $(MUTANT_DIR)/20/unit/bench.f
	@log=$(MUTANT_DIR)/20/unit/bench.log; \
	$(UNIT_SIM) -f $(MUTANT_DIR)/20/unit/bench.f --top trk_reset_sync_tb > $$log 2>&1 || true; \
	if [ "$$(tail -1 $$log)" = "BENCH PASS" ] || ! grep -q "BENCH FAIL" $$log; then \
	    echo "mutant 20: the reset synchronizer's unit bench passed"; exit 1; \
	elif ! grep -q "$(mutant_unit_message_20)" $$log; then \
	    echo "mutant 20: the unit bench failed without '$(mutant_unit_message_20)'"; tail -3 $$log; exit 1; \
	else echo "mutant 20 caught: $$(grep -m1 "$(mutant_unit_message_20)" $$log)"; fi

# Release 3.0's draw leaves mutant 90, which keeps the last refinement's fx when a peak is
# evaluated, so a rejected strip reports 256 * dx plus that offset. The bench reads LAST_SHIFT
# only for valid strips. The peak unit bench places every rejected case after a refined one with
# nonzero fx and fy, and must fail on the mutant's copy.
mutant_unit_message_90 := rejected sx: got

.PHONY: mutant-unit-90
mutant-unit-90: tests/mutants/90.patch
	rm -rf $(MUTANT_DIR)/90/unit
	mkdir -p $(MUTANT_DIR)/90/unit
	cp --parents rtl/trk_peak.sv $(MUTANT_DIR)/90/unit
	patch -s -d $(MUTANT_DIR)/90/unit -p1 < tests/mutants/90.patch
	sed 's|^rtl/trk_peak.sv$$|$(MUTANT_DIR)/90/unit/rtl/trk_peak.sv|' tests/unit/trk_peak.f > $(MUTANT_DIR)/90/unit/bench.f
	$(PYTHON) tests/unit/peak_vectors.py $(MUTANT_DIR)/90/unit/vectors.hex > $(MUTANT_DIR)/90/unit/vectors.log
	@log=$(MUTANT_DIR)/90/unit/bench.log; \
	$(UNIT_SIM) -f $(MUTANT_DIR)/90/unit/bench.f --top trk_peak_tb -nospecify +vectors=$(MUTANT_DIR)/90/unit/vectors.hex > $$log 2>&1 || true; \
	if [ "$$(tail -1 $$log)" = "BENCH PASS" ] || ! grep -q "BENCH FAIL" $$log; then \
	    echo "mutant 90: the peak unit bench passed"; exit 1; \
	elif ! grep -q "$(mutant_unit_message_90)" $$log; then \
	    echo "mutant 90: the unit bench failed without '$(mutant_unit_message_90)'"; tail -3 $$log; exit 1; \
	else echo "mutant 90 caught: $$(grep -m1 "$(mutant_unit_message_90)" $$log)"; fi

clean-layout:
	rm -rf $(BUILD) build/signoff_early


# GATE-LEVEL CHECKS
# Scan shift, unknown outputs after reset and memory BIST, on the newest netlist that the layout
# wrote or on NETLIST=... The simulator is named in tools/tools.mk as GATE_SIM, called with the
# bench's top. Each check is seen to fail on a broken copy of the netlist in gate-faults.
ifndef NETLIST
NETLIST := $(shell ls -t $(BUILD)/*.v 2>/dev/null | head -1)
endif
SCAN_CHAINS  ?= $(BUILD)/scan_chains.txt
GATE_RUN     ?= build/gate/$(notdir $(basename $(NETLIST)))
GATE_SRAM    ?= $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_FAULT   ?=
ASYNC_INPUTS := rst_core_n axil_rst_n pix_rst_n mbist_en

# Cell and SRAM models with the netlist, $(1) being the SRAM core model
gate_files = -f tests/gate/kit_models.f $(1) $(NETLIST)

# $(1): log, $(2): the line that a passing bench prints last
gate_verdict = tail -3 $(1); grep -q "^$(2)" $(1)

.PHONY: gate-checks gate-netlist scan-sim x-check mbist-gate gate-faults gate-bench-extra
gate-checks: scan-sim x-check mbist-gate

gate-netlist: tb-3.1
	@test -n '$(value GATE_SIM)' || { echo "GATE_SIM is not set: tools/tools.mk names the simulator"; exit 1; }
	@test -f "$(NETLIST)" || { echo "no netlist '$(NETLIST)'"; exit 1; }
	@mkdir -p $(GATE_RUN)
	@echo "netlist $(NETLIST), chains $(SCAN_CHAINS), logs in $(GATE_RUN)"

# The chains are traced in the netlist and held to the stitching's list, and the shift bench then
# takes each chain's length from that list.
scan-sim: gate-netlist
	status=0; \
	$(PYTHON) scripts/scan_chains.py $(NETLIST) $(SCAN_CHAINS) --async-inputs $(ASYNC_INPUTS) \
	    --related clk_core,axil_clk --plusargs $(GATE_RUN)/scan_chains.args > $(GATE_RUN)/scan_chains.log 2>&1 || status=1; \
	cat $(GATE_RUN)/scan_chains.log | head -30; \
	$(call GATE_SIM,scan_shift_tb) $(call gate_files,$(GATE_SRAM)) tests/gate/scan_shift_tb.sv \
	    -f $(GATE_RUN)/scan_chains.args > $(GATE_RUN)/scan_sim.log 2>&1 || status=1; \
	$(call gate_verdict,$(GATE_RUN)/scan_sim.log,GATE PASS) || status=1; \
	exit $$status

x-check: gate-netlist
	$(call GATE_SIM,func_tb) $(call gate_files,$(GATE_SRAM)) $(GATE_BENCH) $(bench_period) +test=reset \
	    > $(GATE_RUN)/x_check.log 2>&1 || { grep "ERROR\|unknown on" $(GATE_RUN)/x_check.log; exit 1; }
	@$(call gate_verdict,$(GATE_RUN)/x_check.log,GATE PASS)

# The top testbench's BIST run, the block's own BIST bench, and two SRAM cells stuck at a value,
# which the BIST must flag in the right wrapper.
mbist-gate: gate-netlist
	status=0; \
	$(call GATE_SIM,gingham_trk_tb) $(call gate_files,$(GATE_SRAM)) $(TOP_BENCH) $(bench_period) +test=mbist $(GATE_FAULT) \
	    > $(GATE_RUN)/bench_mbist.log 2>&1 || status=1; \
	$(call gate_verdict,$(GATE_RUN)/bench_mbist.log,BENCH PASS) || status=1; \
	$(call GATE_SIM,func_tb) $(call gate_files,$(GATE_SRAM)) $(GATE_BENCH) $(bench_period) +test=mbist $(GATE_FAULT) \
	    > $(GATE_RUN)/mbist.log 2>&1 || status=1; \
	$(call gate_verdict,$(GATE_RUN)/mbist.log,GATE PASS) || status=1; \
	exit $$status
	$(call GATE_SIM,func_tb) $(call gate_files,tests/gate/sram_stuck_bit.v) $(GATE_BENCH) $(bench_period) +test=mbist \
	    +stuck_spec=5 +stuck_address=700 +stuck_bit=33 +stuck_value=1 +expect_flags=020 \
	    > $(GATE_RUN)/mbist_stuck_spec.log 2>&1 || { tail $(GATE_RUN)/mbist_stuck_spec.log; exit 1; }
	@$(call gate_verdict,$(GATE_RUN)/mbist_stuck_spec.log,GATE PASS)
	$(call GATE_SIM,func_tb) $(call gate_files,tests/gate/sram_stuck_bit.v) $(GATE_BENCH) $(bench_period) +test=mbist \
	    +stuck_ref=2 +stuck_address=511 +stuck_bit=63 +stuck_value=0 +expect_flags=400 \
	    > $(GATE_RUN)/mbist_stuck_ref.log 2>&1 || { tail $(GATE_RUN)/mbist_stuck_ref.log; exit 1; }
	@$(call gate_verdict,$(GATE_RUN)/mbist_stuck_ref.log,GATE PASS)

# The top testbench's runs that matter on a netlist beyond the sign-off's own: STATUS across BIST
# exits (R35), which the sign-off's list has no room for, and the pixel port held to its bound at
# BIST entry.
GATE_BENCH_RUNS := mbist_status mbist_pulse

gate-bench-extra: gate-netlist
	@status=0; \
	for run in $(GATE_BENCH_RUNS); do \
	    log=$(GATE_RUN)/bench_$$run.log; \
	    $(call bench_sim,$$log,,,$(call GATE_SIM,gingham_trk_tb) $(call gate_files,$(GATE_SRAM)) $(TOP_BENCH) $(bench_period) +test=$$run > $$log 2>&1); \
	    if $(call bench_passed,$$log); then echo "gate $$run: pass"; \
	    else echo "gate $$run: FAIL ($(call bench_failure,$$log))"; status=1; fi; \
	done; \
	exit $$status

# BIST AND VIRUS POWER
# The top testbench's BIST and power-virus runs on the routed netlist, each dumped over its own
# window by tests/gate/power_window.sv, give the activity for the routed block's power at the
# typical corner, reported in build/power. A run fails when its bench does not pass, when the dump
# does not span exactly the window that the bench reports, or when the dump sets the activity of
# fewer than 90% of the pins. POWER_DUMP=... reports on another dump, and POWER_RUN and POWER_OUT
# move the logs, for the checks on broken inputs.
POWER_NETLIST := $(BUILD)/10_routed.v
POWER_TESTS   := mbist power_virus
POWER_RUN     ?= build/gate/power
POWER_OUT     ?= build/power
POWER_DUMP    ?=
TYPICAL_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
# $(1): bench log, which must end with the pass line
power_verdict = tail -3 $(1); test "$$(tail -1 $(1))" = "BENCH PASS"
power_sdc_mbist       := constraints/mbist_3_0.sdc
power_sdc_power_virus := constraints/func_3_0.sdc

.PHONY: bist-power $(POWER_TESTS:%=power-sim-%) $(POWER_TESTS:%=power-report-%)
bist-power:
	status=0; \
	for test in $(POWER_TESTS); do \
	    $(MAKE) --no-print-directory power-sim-$$test && $(MAKE) --no-print-directory power-report-$$test || status=1; \
	done; \
	cat $(POWER_TESTS:%=$(POWER_OUT)/%.txt) || status=1; \
	exit $$status

$(POWER_TESTS:%=power-sim-%): power-sim-%: tb-3.1
	@test -n '$(value GATE_SIM)' || { echo "GATE_SIM is not set: tools/tools.mk names the simulator"; exit 1; }
	@test -f $(POWER_NETLIST) || { echo "no routed netlist $(POWER_NETLIST)"; exit 1; }
	@mkdir -p $(POWER_RUN)_$*
	rm -f $(POWER_RUN)_$*/activity.vcd $(POWER_OUT)/$*.txt
	$(call GATE_SIM,gingham_trk_tb) -f tests/gate/kit_models.f $(GATE_SRAM) $(POWER_NETLIST) $(TOP_BENCH) \
	    tests/gate/power_window.sv $(bench_period) +test=$* +power_vcd=$(POWER_RUN)_$*/activity.vcd $(GATE_FAULT) \
	    > $(POWER_RUN)_$*/bench.log 2>&1 || { tail $(POWER_RUN)_$*/bench.log; exit 1; }
	@$(call power_verdict,$(POWER_RUN)_$*/bench.log)

# The virus window must match the bench's own figures (virus_from_ns, virus_to_ns), which also
# bound the sign-off's power window.
$(POWER_TESTS:%=power-report-%): THREADS := 4
$(POWER_TESTS:%=power-report-%): power-report-%:
	@mkdir -p $(POWER_OUT)
	@$(call power_verdict,$(POWER_RUN)_$*/bench.log) || { echo "$(POWER_RUN)_$*/bench.log: the bench did not pass"; exit 1; }
	window=($$(sed -n 's/^POWER WINDOW $* from_ps \([0-9]*\) to_ps \([0-9]*\)$$/\1 \2/p' $(POWER_RUN)_$*/bench.log)); \
	test $${#window[@]} -eq 2 || { echo "no power window in $(POWER_RUN)_$*/bench.log"; exit 1; }; \
	if [ $* = power_virus ]; then \
	    figures="$$(sed -n 's/^FIGURE virus_\(from\|to\)_ns //p' $(POWER_RUN)_$*/bench.log | xargs)"; \
	    rounded="$$(( (window[0] + 500) / 1000 )) $$(( (window[1] + 500) / 1000 ))"; \
	    test "$$figures" = "$$rounded" || { echo "virus window $$rounded ns, the bench's figures '$$figures'"; exit 1; }; \
	fi; \
	POWER_TEST=$* POWER_SDC=$(power_sdc_$*) POWER_DUMP=$(or $(POWER_DUMP),$(POWER_RUN)_$*/activity.vcd) \
	POWER_FROM_PS=$${window[0]} POWER_TO_PS=$${window[1]} POWER_REPORT=$(POWER_OUT)/$*.txt \
	TYPICAL_LIBS="$(TYPICAL_LIBS)" PLACE_STEP=final $(call LAYOUT,flow/power_report.tcl) \
	    > $(POWER_OUT)/$*.log 2>&1 || { rm -f $(POWER_OUT)/$*.txt; tail -5 $(POWER_OUT)/$*.log; exit 1; }
	@cat $(POWER_OUT)/$*.txt

# VIRUS DUTY
# The bench's power_virus run at RTL, with tests/rtl/virus_duty.sv bound in, counts each SRAM's
# enables, the butterfly issues and the magnitude loads over the virus window. scripts/virus_duty.py
# prints the duty table against the schedule's maximum and fails when the engine waits for more than
# the pixel input, its refinement and its job starts, or when a strip's S0 and S1 accesses differ
# from the schedule's.
DUTY_RUN  := build/virus_duty
DUTY_LIBS := --spec-lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
             --ref-lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: virus-duty
virus-duty: tb-3.1
	@mkdir -p $(DUTY_RUN)
	$(UNIT_SIM) -f tests/gate/kit_models.f $(GATE_SRAM) $(RTL_FILES) $(TOP_BENCH) tests/rtl/virus_duty.sv \
	    --top gingham_trk_tb -nospecify $(bench_period) +test=power_virus > $(DUTY_RUN)/bench.log 2>&1 || { tail $(DUTY_RUN)/bench.log; exit 1; }
	@$(call power_verdict,$(DUTY_RUN)/bench.log)
	$(PYTHON) scripts/virus_duty.py $(DUTY_RUN)/bench.log $(DUTY_LIBS) --period-ns $(CORE_PERIOD) | tee $(DUTY_RUN)/duty.txt
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_virus_duty.py tests/test_virus_duty_units.py

# BROKEN INPUTS
# Each check runs on a broken copy under build/gate/fault and must fail with the expected message:
# a chain one flop shorter than its list, a chain that ends on a synchronizer's first stage, the
# interrupt register's D left undriven, a spare flop's D left untied (in a netlist with spares), and
# a stuck SRAM cell under the fault-free BIST runs.
FAULT_DIR := build/gate/fault

# $(1): target and settings, $(2): log folder, $(3): log, $(4): text that the log must hold
expect_failure = if $(MAKE) --no-print-directory $(1) GATE_RUN=$(2) > $(2).log 2>&1; then \
	    echo "$(firstword $(1)) passed on a broken input"; exit 1; fi; \
	grep -q "$(4)" $(2)/$(3) || { echo "$(firstword $(1)) failed without '$(4)'"; tail $(2).log; exit 1; }; \
	echo "$(firstword $(1)) fails as expected: $$(grep -m1 "$(4)" $(2)/$(3))"

gate-faults: gate-netlist
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) scripts/netlist_faults.py skip-flop $(NETLIST) $(SCAN_CHAINS) $(FAULT_DIR)/skip_flop.v --chain 3
	@$(call expect_failure,scan-sim NETLIST=$(FAULT_DIR)/skip_flop.v SCAN_CHAINS=$(FAULT_DIR)/skip_flop.chains.txt,$(FAULT_DIR)/skip_flop,scan_chains.log,FAULT chain 3: flop)
	@grep -m1 "ERROR chain 3" $(FAULT_DIR)/skip_flop/scan_sim.log
	$(PYTHON) scripts/netlist_faults.py end-on-sync $(NETLIST) $(SCAN_CHAINS) $(FAULT_DIR)/end_on_sync.v --chain 7
	@$(call expect_failure,scan-sim NETLIST=$(FAULT_DIR)/end_on_sync.v SCAN_CHAINS=$(FAULT_DIR)/end_on_sync.chains.txt,$(FAULT_DIR)/end_on_sync,scan_chains.log,chain 7 ends on a synchronizer)
	@irq="$$(grep -o 'u_regs\.irq_q\$$_[A-Za-z0-9_]*' $(NETLIST) | head -1)"; \
	test -n "$$irq" || { echo "no register u_regs.irq_q in $(NETLIST)"; exit 1; }; \
	echo "interrupt register $$irq"; \
	$(PYTHON) scripts/netlist_faults.py open-input $(NETLIST) $(SCAN_CHAINS) $(FAULT_DIR)/open_irq.v \
	    --instance "$$irq" --pin D
	@$(call expect_failure,x-check NETLIST=$(FAULT_DIR)/open_irq.v,$(FAULT_DIR)/open_irq,x_check.log,irq is unknown after reset)
	@if grep -q "spare_00_10 " $(NETLIST); then \
	    $(PYTHON) scripts/netlist_faults.py open-input $(NETLIST) $(SCAN_CHAINS) $(FAULT_DIR)/open_spare.v \
	        --instance spare_00_10 --pin D && \
	    $(call expect_failure,scan-sim NETLIST=$(FAULT_DIR)/open_spare.v,$(FAULT_DIR)/open_spare,scan_chains.log,spare flop spare_00_10: D is not tied); \
	else echo "no spare flop spare_00_10 in $(NETLIST): the spare check's broken copy is left out"; fi
	@$(call expect_failure,mbist-gate GATE_SRAM=tests/gate/sram_stuck_bit.v GATE_FAULT='+stuck_spec=2 +stuck_address=17 +stuck_bit=5 +stuck_value=1',$(FAULT_DIR)/stuck_sram,mbist.log,mbist_fail is 1$(comma) expected 0)
	@grep -m1 "mbist_fail with fault-free" $(FAULT_DIR)/stuck_sram/bench_mbist.log

# HAND-OFF VIEWS
# The block's views for the chip, from release 3.2's database or from VIEWS_ODB=..., whose DEF and netlist
# lie beside it. The GDS is the merged one. The parasitics, the IR maps and the power virus's
# activity come from the sign-off run of that database (VIEWS_SIGNOFF), the maps as `make ir-maps`
# drew them from it. Sign-off's timer times each mode at each corner on the views' parasitics, and
# its worst slack must equal sign-off's within VIEWS_SLACK_NS. The layout tool then writes each
# timing model from the constraints as that session held them, loading its corner alone, and its
# slack at the registers must agree too. Those constraints, without the port drivers, are the
# shipped SDC of that mode and corner. Nothing in build/views is committed.
VIEWS_ODB        ?= $(BUILD)/10_routed.odb
VIEWS_DEF        ?= $(basename $(VIEWS_ODB)).def
VIEWS_NETLIST    ?= $(basename $(VIEWS_ODB)).v
VIEWS_GDS        ?= $(firstword $(wildcard $(basename $(VIEWS_ODB)).gds) $(dir $(VIEWS_ODB))$(TOP).gds)
VIEWS_SIGNOFF    ?= $(SIGNOFF_3_2)
VIEWS_PARASITICS ?= $(VIEWS_SIGNOFF)/parasitics
VIEWS_IR_MAPS    ?= $(ROUTED_REPORTS)/ir_VDD.png $(ROUTED_REPORTS)/ir_VSS.png $(ROUTED_REPORTS)/ir_maps.txt
VIEWS            ?= build/views
VIEWS_MODES      := func shift mbist
VIEWS_SLACK_NS   := 0.010
# Sign-off's corners, by its own names, and the libraries that it reads at each
VIEWS_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
views_libs       := VIEWS_LIBS_slow_1p08V_125C="$(SLOW_LIBS)" VIEWS_LIBS_typ_1p20V_25C="$(TYPICAL_LIBS)" \
                    VIEWS_LIBS_fast_1p32V_m40C="$(FAST_LIBS)"
# The block draws on Metal1 to TopMetal1, and the chip's straps cross it on TopMetal2.
VIEWS_LAYERS     := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEWS_MODELS     := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS)/$(TOP)_$(mode)_%.lib))

views_session = VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS) $(views_libs) PLACE_STEP=final $(call LAYOUT,flow/$(1).tcl) \
    > $(VIEWS)/work/$(2).log 2>&1 || { tail -20 $(VIEWS)/work/$(2).log; exit 1; }

# Sign-off's own timer, with the layout read from the DEF, for the sessions that must time the block
# exactly as sign-off does. Like sign-off's, each runs on one thread, and a mode's three corners
# run side by side.
views_timer = VIEWS_DEF=$(VIEWS_DEF) VIEWS_OUT=$(VIEWS) $(views_libs) \
    openroad -no_splash -no_init -threads 1 -exit flow/$(1).tcl \
    > $(VIEWS)/work/$(2).log 2>&1 || { tail -20 $(VIEWS)/work/$(2).log; exit 1; }

.PHONY: views views-check
views: python-needs
	@for file in $(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS_IR_MAPS) \
	        $(VIEWS_SIGNOFF)/report.json $(VIEWS_SIGNOFF)/activity/activity.tcl $(VIEWS_CORNERS:%=$(VIEWS_PARASITICS)/%.spef); do \
	    test -f $$file || { echo "views: no $$file"; exit 1; }; \
	done
	@for map in $(VIEWS_IR_MAPS); do \
	    test $$map -nt $(VIEWS_SIGNOFF)/ir/VDD.voltage.csv || { echo "views: $$map is older than the sign-off's drop"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	VIEWS_CORNERS=typ_1p20V_25C $(call views_session,views_layout,layout)
	$(PYTHON) scripts/abstract_outline.py $(VIEWS)/work/abstract.lef $(VIEWS_DEF) $(VIEWS)/$(TOP).lef \
	    --layers $(VIEWS_LAYERS) | tee $(VIEWS)/work/abstract.log
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_PARASITICS)/$$corner.spef $(VIEWS)/$(TOP)_$$corner.spef; done
	for mode in $(VIEWS_MODES); do \
	    sessions=""; \
	    for corner in $(VIEWS_CORNERS); do \
	        ( VIEWS_MODE=$$mode VIEWS_CORNERS=$$corner VIEWS_SDC=constraints/$${mode}_3_0.sdc \
	            $(call views_timer,views_slack,slack_$${mode}_$$corner) ) & sessions="$$sessions $$!"; \
	    done; \
	    for session in $$sessions; do wait $$session || exit 1; done; \
	    for corner in $(VIEWS_CORNERS); do \
	        VIEWS_MODE=$$mode VIEWS_CORNERS=$$corner $(call views_session,views_timing,timing_$${mode}_$$corner); \
	        grep "port drivers left out" $(VIEWS)/work/timing_$${mode}_$$corner.log; \
	    done; \
	done
	$(PYTHON) scripts/view_slack.py $(VIEWS_SIGNOFF)/report.json $(VIEWS)/work --modes $(VIEWS_MODES) \
	    --corners $(VIEWS_CORNERS) --tolerance $(VIEWS_SLACK_NS) | tee $(VIEWS)/slack.txt
	cp $(VIEWS_GDS) $(VIEWS)/$(TOP).gds
	cp $(VIEWS_NETLIST) $(VIEWS)/$(TOP).v
	cp $(VIEWS_IR_MAPS) $(VIEWS)/
	cp $(VIEWS_SIGNOFF)/activity/activity.tcl $(VIEWS)/power_virus_activity.tcl
	cd $(VIEWS) && { echo "database $(abspath $(VIEWS_ODB))"; echo "sign-off $(abspath $(VIEWS_SIGNOFF))"; \
	    find . -maxdepth 1 -type f ! -name manifest.txt | sort | xargs sha256sum; } > manifest.txt
	ls -l $(VIEWS) | tail -n +2

# The chip reaches the planner pins from the notch: a stand-in top routes every planner net from
# the notch's far edges to the abstract, and the same route must fail on the abstract as the
# layout tool wrote it, which blocks the notch.
NOTCH        := $(VIEWS)/notch
NOTCH_BLOCKED := the planner pins can't all be reached from the notch

.PHONY: notch-access
notch-access:
	@test -f $(VIEWS)/$(TOP).lef || { echo "notch-access: no $(VIEWS)/$(TOP).lef, make views first"; exit 1; }
	@mkdir -p $(NOTCH)/written
	ABSTRACT_LEF=$(VIEWS)/$(TOP).lef NOTCH_BUILD=$(NOTCH) PLACE_STEP=final \
	    $(call LAYOUT,flow/notch_access.tcl) > $(NOTCH)/notch_access.log 2>&1 || { tail -20 $(NOTCH)/notch_access.log; exit 1; }
	@grep "^planner nets routed" $(NOTCH)/notch_access.log
	if ABSTRACT_LEF=$(VIEWS)/work/abstract.lef NOTCH_BUILD=$(NOTCH)/written PLACE_STEP=final \
	    $(call LAYOUT,flow/notch_access.tcl) > $(NOTCH)/written/notch_access.log 2>&1; then \
	    echo "the notch route passed on the abstract as written"; exit 1; fi
	@grep -q "$(NOTCH_BLOCKED)" $(NOTCH)/written/notch_access.log || \
	    { echo "the notch route failed without '$(NOTCH_BLOCKED)'"; tail $(NOTCH)/written/notch_access.log; exit 1; }
	@echo "fails as expected on the abstract as written: $(NOTCH_BLOCKED)"

# The views against the DEF's outline and pins, the netlist and the chip's taps, every shape of the
# GDS against the outline, the timing sessions' slack against sign-off's once more, and the shipped
# SDC timed flat.
views-check:
	status=0; \
	$(PYTHON) scripts/check_views.py --lef $(VIEWS)/$(TOP).lef --def $(VIEWS_DEF) --netlist $(VIEWS)/$(TOP).v \
	    --liberty $(VIEWS_MODELS) --limits signoff/$(TOP).limits.toml \
	    --gds $(VIEWS)/$(TOP).gds --layer-names $(PLATFORM_DIR)/sg13g2.lyp || status=1; \
	$(PYTHON) scripts/view_slack.py $(VIEWS_SIGNOFF)/report.json $(VIEWS)/work --modes $(VIEWS_MODES) \
	    --corners $(VIEWS_CORNERS) --tolerance $(VIEWS_SLACK_NS) || status=1; \
	$(MAKE) --no-print-directory views-sdc-check || status=1; \
	exit $$status

# Each shipped SDC, with its port drivers put back, is timed flat on the shipped SPEF in sign-off's
# timer, one corner to a session, and may read no better than sign-off's worst slack of that mode
# and corner. Sign-off's reports give slack to 0.1 ps, so that much is allowed.
VIEWS_SDC_BOUND_NS := 0.0001
VIEWS_SDC_CHECK    := $(VIEWS)/sdc_check

.PHONY: views-sdc-check
views-sdc-check:
	rm -rf $(VIEWS_SDC_CHECK)
	mkdir -p $(VIEWS_SDC_CHECK)
	status=0; \
	for mode in $(VIEWS_MODES); do \
	    sessions=""; \
	    for corner in $(VIEWS_CORNERS); do \
	        ( VIEWS_MODE=$$mode VIEWS_CORNERS=$$corner VIEWS_DEF=$(VIEWS_DEF) VIEWS_OUT=$(VIEWS) $(views_libs) \
	            openroad -no_splash -no_init -threads 1 -exit flow/views_sdc.tcl \
	            > $(VIEWS_SDC_CHECK)/sdc_$${mode}_$$corner.log 2>&1 \
	            || { echo "views-sdc-check: the session of $$mode at $$corner failed"; exit 1; } ) & sessions="$$sessions $$!"; \
	    done; \
	    for session in $$sessions; do wait $$session || status=1; done; \
	done; \
	$(PYTHON) scripts/sdc_slack.py $(VIEWS_SIGNOFF)/report.json $(VIEWS) $(VIEWS_SDC_CHECK) --top $(TOP) \
	    --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --bound $(VIEWS_SDC_BOUND_NS) \
	    | tee $(VIEWS_SDC_CHECK)/sdc_slack.txt || status=1; \
	exit $$status

# IR ECO
# The ECO works on the frozen database, which make route builds from the frozen RTL and scripts, and
# writes its own database, DEF, netlist and GDS under build/eco. Its edits come from the frozen
# database's own IR maps in the whole sign-off's output: make signoff, then make eco. Any RTL or test
# change would be a patch in eco/, applied to a copy; there is none.
ECO_START   := $(LAYOUT_1_0)/10_routed.odb
ECO_BEFORE  ?= build/signoff/full
ECO_DIR     := build/eco
ECO_OUT     := $(ECO_DIR)/$(TOP)_eco
ECO_SIGNOFF ?= build/signoff/eco
ECO_SPOTS   := $(ECO_DIR)/hotspots.txt
# One colour scale for every map before and after, in mV: the specification's 1.6% of 1.2 V is
# 19.2 mV, far above the block's drop, so the scale is set at the frozen block's worst pin, rounded up.
ECO_SCALE_MV ?= 5.0

.PHONY: eco eco-spots eco-gds eco-reports signoff-eco
$(ECO_SPOTS): $(ECO_BEFORE)/ir/VDD.voltage.csv $(ECO_BEFORE)/ir/VSS.voltage.csv scripts/ir_hotspots.py
	@mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/ir_hotspots.py find $(ECO_BEFORE)/ir/VDD.voltage.csv $(ECO_BEFORE)/ir/VSS.voltage.csv \
	    $(basename $(ECO_START)).def --lef $(SRAM_LEFS) --out $@ | tee $(ECO_DIR)/hotspots.log

eco-spots: $(ECO_SPOTS)
	$(PYTHON) -m pytest -q -p no:cacheprovider scripts/test_ir_hotspots.py

# The frozen database is held by its content, so a copy or a rebuild with the same result redoes nothing.
$(STAMPS_1_0)/eco: $(ECO_SPOTS) FORCE
	@$(call release_only,the IR ECO)
	@test -f $(ECO_START) || { echo "no frozen database $(ECO_START): make route first"; exit 1; }
	@$(release_rtl_check)
	@$(STAMP) $@ $(ECO_START) $(ECO_SPOTS) flow/release_1_0/setup.tcl eco/eco.tcl $(SDC_FILES) $(KIT) tools/stage.tcl \
	    -- "$(TOOL_VERSIONS)" "$(ECO_HOLD_MARGIN)"

# The reroute moves long SRAM data nets, and on one of them in run 13 sign-off read hold 43 ps below
# the layout's own figure, so the hold repair after the ECO's route keeps 0.15 ns in hand, as the
# routed stage does.
ECO_HOLD_MARGIN := 0.15

$(ECO_OUT).odb: $(STAMPS_1_0)/eco
	@mkdir -p $(ECO_DIR)/reports
	BUILD=$(LAYOUT_1_0) ECO_START=$(ECO_START) ECO_SPOTS=$(ECO_SPOTS) ECO_OUT=$(ECO_OUT) ECO_REPORTS=$(ECO_DIR)/reports PLACE_STEP=final \
	HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(call LAYOUT,eco/eco.tcl) > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }

eco: $(ECO_OUT).odb
	@grep -h "^added\|^spread\|^nets routed\|^router violations\|^worst\|^tns" $(ECO_DIR)/eco.log

$(ECO_OUT).gds: $(ECO_OUT).odb scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $(ECO_OUT).def $@ --top $(TOP) --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --layouts $(CELL_GDS) $(SRAM_GDS) \
	    > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

eco-gds: $(ECO_OUT).gds

# IR maps of each rail before and after on one scale, the worst drop in each hot spot before and
# after, and the router's own grid analysis of both databases under the BIST run's activity
# (make bist-power dumps it on the frozen netlist). That last drop is an estimate: the tool's own
# solver, its own power from the one dump, and the taps of the locked limits.
ECO_BIST_DUMP ?= build/gate/power_mbist/activity.vcd
ECO_REPORTS   := $(ECO_DIR)/reports

eco-reports: $(ECO_SPOTS)
	@test -f $(ECO_SIGNOFF)/ir/VDD.voltage.csv || { echo "no IR output in $(ECO_SIGNOFF): make signoff-eco first"; exit 1; }
	@mkdir -p $(ECO_REPORTS)
	for net in VDD VSS; do \
	    for run in before after; do \
	        if [ $$run = before ]; then out=$(ECO_BEFORE); def=$(basename $(ECO_START)).def; \
	        else out=$(ECO_SIGNOFF); def=$(ECO_OUT).def; fi; \
	        $(PYTHON) scripts/ir_map.py $$out/ir/$$net.voltage.csv $$def $(ECO_REPORTS)/ir_$${net}_$$run.png \
	            --net $$net --lef $(SRAM_LEFS) --scale-mv $(ECO_SCALE_MV) > $(ECO_REPORTS)/ir_$${net}_$$run.txt || exit 1; \
	        echo "$$run: $$(grep "worst drop" $(ECO_REPORTS)/ir_$${net}_$$run.txt)"; \
	    done; \
	done | tee $(ECO_REPORTS)/ir_maps.txt
	$(PYTHON) scripts/ir_hotspots.py table $(ECO_SPOTS) \
	    --before $(ECO_BEFORE)/ir/VDD.voltage.csv $(ECO_BEFORE)/ir/VSS.voltage.csv \
	    --after $(ECO_SIGNOFF)/ir/VDD.voltage.csv $(ECO_SIGNOFF)/ir/VSS.voltage.csv | tee $(ECO_REPORTS)/hotspots.txt
	$(MAKE) --no-print-directory eco-bist-drop

# $(1): before or after, $(2): database
eco_bist_drop = ECO_DATABASE=$(2) ECO_DUMP=$(ECO_BIST_DUMP) ECO_RUN=$(1) ECO_REPORTS=$(ECO_REPORTS) \
	POWER_SDC=constraints/mbist.sdc TYPICAL_LIBS="$(TYPICAL_LIBS)" PLACE_STEP=final \
	$(call LAYOUT,eco/bist_drop.tcl) > $(ECO_REPORTS)/bist_drop_$(1).log 2>&1 \
	    || { tail -20 $(ECO_REPORTS)/bist_drop_$(1).log; exit 1; }

.PHONY: eco-bist-drop
eco-bist-drop: THREADS := 4
eco-bist-drop:
	@test -f $(ECO_BIST_DUMP) || { echo "no BIST dump $(ECO_BIST_DUMP): make bist-power first"; exit 1; }
	@window=($$(sed -n 's/^POWER WINDOW mbist from_ps \([0-9]*\) to_ps \([0-9]*\)$$/\1 \2/p' $(dir $(ECO_BIST_DUMP))bench.log)); \
	test $${#window[@]} -eq 2 || { echo "no power window in $(dir $(ECO_BIST_DUMP))bench.log"; exit 1; }; \
	export POWER_FROM_PS=$${window[0]} POWER_TO_PS=$${window[1]}; \
	for net in VDD VSS; do $(PYTHON) scripts/ir_hotspots.py taps --net $$net --out $(ECO_REPORTS)/taps_$$net.csv; done; \
	$(call eco_bist_drop,before,$(ECO_START)); \
	$(call eco_bist_drop,after,$(ECO_OUT).odb)
	@echo "Estimate: the router's grid analysis under the BIST run's activity, fed at the locked taps"
	$(PYTHON) scripts/ir_hotspots.py table $(ECO_SPOTS) \
	    --before $(ECO_REPORTS)/bist_VDD_before.csv $(ECO_REPORTS)/bist_VSS_before.csv \
	    --after $(ECO_REPORTS)/bist_VDD_after.csv $(ECO_REPORTS)/bist_VSS_after.csv | tee $(ECO_REPORTS)/bist_drop.txt

# The ECO's own sign-off, then the project's checks on the ECO's netlist and database. Every part
# runs even after one has failed.
signoff-eco: $(ECO_OUT).gds
	status=0; \
	signoff run signoff/$(TOP)_eco.toml --out $(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory ir-maps SIGNOFF_OUT=$(ECO_SIGNOFF) ROUTED=$(ECO_OUT) ROUTED_REPORTS=$(ECO_REPORTS) || status=1; \
	$(MAKE) --no-print-directory clock-report ROUTED=$(ECO_OUT) ROUTED_REPORTS=$(ECO_REPORTS) || status=1; \
	$(MAKE) --no-print-directory gate-checks NETLIST=$(ECO_OUT).v || status=1; \
	$(MAKE) --no-print-directory gate-faults NETLIST=$(ECO_OUT).v || status=1; \
	exit $$status

# RELEASE 1.1
# The functional ECO on the IR ECO's database of release 1.0: the RTL change of eco/rtl_1_1.patch
# as a few cells (R35), the spare cells, and the supply straps cut back to the outline. Its output
# lies in build/eco_1_1. Its configuration, signoff/gingham_trk_1_1.toml, proves the patched netlist
# against release 1.1's RTL synthesized alone (make synth-1.1).
ECO11_START   := $(ECO_OUT).odb
ECO11_DIR     := build/eco_1_1
ECO11_OUT     := $(ECO11_DIR)/$(TOP)_1_1
ECO11_REPORTS := $(ECO11_DIR)/reports
ECO11_SIGNOFF ?= build/signoff/release_1_1

.PHONY: eco-1.1 eco-1.1-gds
$(STAMPS_1_0)/eco_1_1: FORCE
	@$(call release_only,release 1.1's ECO)
	@$(release_rtl_check)
	@test -f $(ECO11_START) || { echo "no release 1.0 database $(ECO11_START): make eco-gds first"; exit 1; }
	@$(STAMP) $@ $(ECO11_START) flow/release_1_0/setup.tcl eco/release_1_1.tcl $(SDC_FILES) $(KIT) tools/stage.tcl \
	    -- "$(TOOL_VERSIONS)" "$(ECO_HOLD_MARGIN)"

$(ECO11_OUT).odb: $(STAMPS_1_0)/eco_1_1
	@mkdir -p $(ECO11_REPORTS)
	BUILD=$(LAYOUT_1_0) ECO_START=$(ECO11_START) ECO_OUT=$(ECO11_OUT) ECO_REPORTS=$(ECO11_REPORTS) PLACE_STEP=final \
	HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(call LAYOUT,eco/release_1_1.tcl) > $(ECO11_DIR)/eco.log 2>&1 || { tail -30 $(ECO11_DIR)/eco.log; exit 1; }

eco-1.1: $(ECO11_OUT).odb
	@grep -h "^R35\|^spares\|^cut\|^nets routed\|^router violations\|^worst\|^tns" $(ECO11_DIR)/eco.log

$(ECO11_OUT).gds: $(ECO11_OUT).odb scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $(ECO11_OUT).def $@ --top $(TOP) --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --layouts $(CELL_GDS) $(SRAM_GDS) \
	    > $(ECO11_DIR)/gds.log 2>&1 || { tail -20 $(ECO11_DIR)/gds.log; exit 1; }

eco-1.1-gds: $(ECO11_OUT).gds

# The patched netlist against the RTL of rtl/, by the equivalence checker, guided by the inner
# stages of the frozen database's synthesis, from which every cell but the patch and the spares comes.
.PHONY: equivalence-1.1
equivalence-1.1: rtl-1.1
	@test -f $(ECO11_OUT).v || { echo "no release 1.1 netlist $(ECO11_OUT).v: make eco-1.1 first"; exit 1; }
	$(EQUIVALENCE) $(ECO11_OUT).v $(LAYOUT_1_0)/synth/stages build/equivalence_1_1 $(RTL_1_1_FILES)

# ROUTED TIMING
# Every mode at every corner on a routed database (ROUTED, without its extension, the layout's own
# by default), on the flow's own extraction scaled per corner as sign-off scales it, against the
# sign-off run of that same database (TIMING_SIGNOFF, release 2.0's by default). Setup must agree
# within 50 ps and hold within 20 ps. As at sign-off, each mode and corner is a session of its own
# on one thread, and a mode's corners run side by side.
TIMING_SIGNOFF ?= $(SIGNOFF_3_2)
TIMING_REPORTS ?= $(ROUTED_REPORTS)/routed_timing
TIMING_MODES   := func shift mbist

.PHONY: routed-timing
routed-timing:
	@test -f $(ROUTED).odb || { echo "routed-timing: no $(ROUTED).odb"; exit 1; }
	@test -n "$(TIMING_SIGNOFF)" || { echo "routed-timing: TIMING_SIGNOFF=FOLDER names the sign-off run of $(ROUTED)"; exit 1; }
	@test -f $(TIMING_SIGNOFF)/report.json || { echo "routed-timing: no $(TIMING_SIGNOFF)/report.json"; exit 1; }
	rm -rf $(TIMING_REPORTS)
	for mode in $(TIMING_MODES); do \
	    sessions=""; \
	    for corner in $(VIEWS_CORNERS); do \
	        pair=$${mode}_$$corner; mkdir -p $(TIMING_REPORTS)/$$pair; \
	        ( TIMING_PAIRS=$$pair ROUTED_DB=$(ROUTED).odb ROUTED_TIMING=$(TIMING_REPORTS)/$$pair/slack.txt \
	            ROUTED_TIMING_WORK=$(TIMING_REPORTS)/$$pair TYPICAL_LIBS="$(TYPICAL_LIBS)" THREADS=1 PLACE_STEP=final \
	            $(call ROUTED_TIMING_SESSION,1) > $(TIMING_REPORTS)/$$pair/routed_timing.log 2>&1 \
	            || { echo "routed-timing: the session of $$mode at $$corner failed"; tail -5 $(TIMING_REPORTS)/$$pair/routed_timing.log; exit 1; } \
	        ) & sessions="$$sessions $$!"; \
	    done; \
	    for session in $$sessions; do wait $$session || exit 1; done; \
	done
	for mode in $(TIMING_MODES); do for corner in $(VIEWS_CORNERS); do \
	    cat $(TIMING_REPORTS)/$${mode}_$$corner/slack.txt; done; done > $(TIMING_REPORTS)/slack.txt
	$(PYTHON) scripts/timing_gap.py $(TIMING_REPORTS)/slack.txt $(TIMING_SIGNOFF)/report.json | tee $(TIMING_REPORTS)/gap.txt
