BUILD ?= build
PYTHON ?= python3
THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys

FLOW := flow
STAMP := $(PYTHON) $(FLOW)/stamp.py
CARRIER := $(BUILD)/iqt_carrier
TOP := $(BUILD)/iqt_top

# The flow implements the functional mode; sign-off reads the other modes itself.
TOOL_ENV := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_DIR=$(CURDIR)/$(FLOW) SIGNOFF_MODE=func
CARRIER_ENV := $(TOOL_ENV) LEVEL_DIR=$(CARRIER) SDC_FILE=constraints/iqt_carrier.sdc SETTINGS=settings_carrier.tcl
TOP_ENV := $(TOOL_ENV) LEVEL_DIR=$(TOP) SDC_FILE=constraints/iqt_top.sdc SETTINGS=settings_top.tcl \
	PARTITION_DIR=$(CARRIER)/views

CARRIER_RTL := rtl/common/*.sv rtl/carrier/*.sv
TOP_RTL := rtl/common/*.sv rtl/carrier/*.sv rtl/top/*.sv
CARRIER_GROUPS := u_fft u_reorder u_xcorr u_accum u_stats u_ctrl u_mbist
TOP_GROUPS := u_axi u_xbar u_engine.u_statrd u_engine.u_solver u_engine.u_project u_corlink u_tap u_mbist

.PHONY: synth-carrier floorplan-carrier place-carrier views-carrier cts-carrier route-carrier final-carrier synth-top floorplan-top place-top \
	cts-top route-top final-top views-top ci-place flow-force

flow-force:

synth-carrier: $(CARRIER)/1_synth.v
floorplan-carrier: $(CARRIER)/2_floorplan.odb
place-carrier: $(CARRIER)/3_place.odb
views-carrier: $(CARRIER)/views/iqt_carrier.lef
views-top: $(TOP)/views/iqt_top.lef
cts-carrier: $(CARRIER)/4_cts.odb
route-carrier: $(CARRIER)/5_2_route.odb
final-carrier: $(CARRIER)/6_final.gds
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_2_route.odb
final-top: $(TOP)/6_final.gds

# SYNTHESIS
$(CARRIER)/1_synth.hash: flow-force
	@$(STAMP) $@ $(CARRIER_RTL) $(FLOW)/synth.tcl $(FLOW)/iqt_clkgate_icg.v

$(CARRIER)/1_synth.v: $(CARRIER)/1_synth.hash
	@mkdir -p $(CARRIER)/logs
	DESIGN=iqt_carrier OUT_DIR=$(CARRIER) RTL_FILES="$(CARRIER_RTL)" CLOCK_PERIOD_PS=1000 \
	PLATFORM_SCRIPTS=$(FLOW_HOME)/scripts $(TOOL_ENV) \
	$(YOSYS) -c $(FLOW)/synth.tcl > $(CARRIER)/logs/1_synth.log 2>&1

# One copy of each partition's control registers a partition (flow/synth.tcl).
TOP_KEEP := part_rst_n part_start part_mbist part_window part_shift

$(TOP)/1_synth.hash: flow-force
	@$(STAMP) $@ $(TOP_RTL) $(FLOW)/synth.tcl $(FLOW)/iqt_clkgate_icg.v "var:$(TOP_KEEP)"

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	@mkdir -p $(TOP)/logs
	DESIGN=iqt_top OUT_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" BLACKBOXES=iqt_carrier KEEP_REGISTERS="$(TOP_KEEP)" CLOCK_PERIOD_PS=1000 \
	PLATFORM_SCRIPTS=$(FLOW_HOME)/scripts $(TOOL_ENV) \
	$(YOSYS) -c $(FLOW)/synth.tcl > $(TOP)/logs/1_synth.log 2>&1

# FLOORPLAN
$(CARRIER)/2_floorplan.hash: $(CARRIER)/1_synth.v flow-force
	@$(STAMP) $@ $< constraints/iqt_carrier.sdc $(FLOW)/floorplan_carrier.py $(FLOW)/floorplan_common.py $(FLOW)/scan_swap.py \
	$(FLOW)/pdn_carrier.tcl $(FLOW)/lefs.tcl $(FLOW)/libs.tcl $(FLOW)/settings_carrier.tcl

$(CARRIER)/2_floorplan.odb: $(CARRIER)/2_floorplan.hash
	$(CARRIER_ENV) $(OPENROAD) -python -exit $(FLOW)/floorplan_carrier.py > $(CARRIER)/logs/2_floorplan.log 2>&1

$(TOP)/2_floorplan.hash: $(TOP)/1_synth.v $(CARRIER)/views/iqt_carrier.lef flow-force
	@$(STAMP) $@ $(TOP)/1_synth.v $(CARRIER)/views/* constraints/iqt_top.sdc $(FLOW)/floorplan_top.py $(FLOW)/floorplan_common.py \
	$(FLOW)/scan_swap.py $(FLOW)/pdn_top.tcl $(FLOW)/lefs.tcl $(FLOW)/libs.tcl $(FLOW)/settings_top.tcl

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash
	$(TOP_ENV) $(OPENROAD) -python -exit $(FLOW)/floorplan_top.py > $(TOP)/logs/2_floorplan.log 2>&1

# PLACEMENT
$(CARRIER)/3_1_global.hash: $(CARRIER)/2_floorplan.odb flow-force
	@$(STAMP) $@ $< constraints/iqt_carrier.sdc $(FLOW)/place_global.tcl $(FLOW)/libs.tcl $(FLOW)/settings_carrier.tcl

$(CARRIER)/3_1_global.odb: $(CARRIER)/3_1_global.hash
	$(CARRIER_ENV) $(OPENROAD) -exit $(FLOW)/place_global.tcl > $(CARRIER)/logs/3_1_global.log 2>&1

$(CARRIER)/3_2_scan.hash: $(CARRIER)/3_1_global.odb flow-force
	@$(STAMP) $@ $< $(FLOW)/scan_stitch.py

$(CARRIER)/3_2_scan.odb: $(CARRIER)/3_2_scan.hash
	$(OPENROAD) -python -exit $(FLOW)/scan_stitch.py --in $(CARRIER)/3_1_global.odb --out $@ --chains 4 \
	--record $(CARRIER)/scan_chains.json > $(CARRIER)/logs/3_2_scan.log 2>&1

$(CARRIER)/3_place.hash: $(CARRIER)/3_2_scan.odb flow-force
	@$(STAMP) $@ $< constraints/iqt_carrier.sdc $(FLOW)/place_detail.tcl $(FLOW)/partition_view.tcl $(FLOW)/picture.tcl $(FLOW)/picture.py $(FLOW)/libs.tcl \
	$(FLOW)/settings_carrier.tcl

$(CARRIER)/3_place.odb: $(CARRIER)/3_place.hash
	$(CARRIER_ENV) $(OPENROAD) -exit $(FLOW)/place_detail.tcl > $(CARRIER)/logs/3_place.log 2>&1
	PICTURE_DB=$@ PICTURE=$(CARRIER)/3_place.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit $(FLOW)/picture.tcl > $(CARRIER)/logs/3_place_picture.log 2>&1
	$(OPENROAD) -python -exit $(FLOW)/picture.py --odb $@ --out $(CARRIER)/3_place_groups.png \
	--groups $(CARRIER_GROUPS) >> $(CARRIER)/logs/3_place_picture.log 2>&1

$(TOP)/3_1_global.hash: $(TOP)/2_floorplan.odb flow-force
	@$(STAMP) $@ $< constraints/iqt_top.sdc $(FLOW)/place_global.tcl $(FLOW)/libs.tcl $(FLOW)/settings_top.tcl

$(TOP)/3_1_global.odb: $(TOP)/3_1_global.hash
	$(TOP_ENV) $(OPENROAD) -exit $(FLOW)/place_global.tcl > $(TOP)/logs/3_1_global.log 2>&1

$(TOP)/3_2_scan.hash: $(TOP)/3_1_global.odb $(CARRIER)/3_place.odb flow-force
	@$(STAMP) $@ $< $(CARRIER)/scan_chains.json $(FLOW)/scan_stitch.py

$(TOP)/3_2_scan.odb: $(TOP)/3_2_scan.hash
	$(OPENROAD) -python -exit $(FLOW)/scan_stitch.py --in $(TOP)/3_1_global.odb --out $@ --chains 5 \
	--partition-record $(CARRIER)/scan_chains.json --record $(TOP)/scan_chains.json > $(TOP)/logs/3_2_scan.log 2>&1

$(TOP)/3_place.hash: $(TOP)/3_2_scan.odb flow-force
	@$(STAMP) $@ $< constraints/iqt_top.sdc $(FLOW)/place_detail.tcl $(FLOW)/partition_view.tcl $(FLOW)/picture.tcl $(FLOW)/picture.py $(FLOW)/libs.tcl \
	$(FLOW)/settings_top.tcl

$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(TOP_ENV) $(OPENROAD) -exit $(FLOW)/place_detail.tcl > $(TOP)/logs/3_place.log 2>&1
	PICTURE_DB=$@ PICTURE=$(TOP)/3_place.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit $(FLOW)/picture.tcl > $(TOP)/logs/3_place_picture.log 2>&1
	$(OPENROAD) -python -exit $(FLOW)/picture.py --odb $@ --out $(TOP)/3_place_groups.png \
	--groups $(TOP_GROUPS) >> $(TOP)/logs/3_place_picture.log 2>&1

# CLOCK TREE
$(CARRIER)/4_1_gates.hash: $(CARRIER)/3_place.odb flow-force
	@$(STAMP) $@ $< $(FLOW)/clock_gates.py $(FLOW)/clock_cells.py

$(CARRIER)/4_1_gates.odb: $(CARRIER)/4_1_gates.hash
	$(OPENROAD) -python -exit $(FLOW)/clock_gates.py --in $(CARRIER)/3_place.odb --out $@ > $(CARRIER)/logs/4_1_gates.log 2>&1

$(CARRIER)/4_2_tree.hash: $(CARRIER)/4_1_gates.odb flow-force
	@$(STAMP) $@ $< constraints/iqt_carrier.sdc $(FLOW)/cts.tcl $(FLOW)/libs.tcl $(FLOW)/settings_carrier.tcl

$(CARRIER)/4_2_tree.odb: $(CARRIER)/4_2_tree.hash
	$(CARRIER_ENV) $(OPENROAD) -exit $(FLOW)/cts.tcl > $(CARRIER)/logs/4_2_tree.log 2>&1

$(CARRIER)/4_3_spread.hash: $(CARRIER)/4_2_tree.odb flow-force
	@$(STAMP) $@ $< $(FLOW)/clock_spread.py $(FLOW)/clock_cells.py

$(CARRIER)/4_3_spread.odb: $(CARRIER)/4_3_spread.hash
	$(OPENROAD) -python -exit $(FLOW)/clock_spread.py --in $(CARRIER)/4_2_tree.odb --out $@ > $(CARRIER)/logs/4_3_spread.log 2>&1

$(CARRIER)/4_cts.hash: $(CARRIER)/4_3_spread.odb flow-force
	@$(STAMP) $@ $< constraints/iqt_carrier.sdc $(FLOW)/cts_repair.tcl $(FLOW)/libs.tcl $(FLOW)/settings_carrier.tcl

$(CARRIER)/4_cts.odb: $(CARRIER)/4_cts.hash
	$(CARRIER_ENV) $(OPENROAD) -exit $(FLOW)/cts_repair.tcl > $(CARRIER)/logs/4_cts.log 2>&1

# The top's own tree: a trunk down the vertical channel to the partition pins, leaves on
# a lattice and cloned gates (flow/clock_tree_top.py), then balance against the
# partition's insertion delay from its views and repair (flow/cts_top.tcl).
$(TOP)/4_1_tree.hash: $(TOP)/3_place.odb $(CARRIER)/views/iqt_carrier.lef flow-force
	@$(STAMP) $@ $< $(CARRIER)/views/* constraints/iqt_top.sdc $(FLOW)/clock_tree_top.py $(FLOW)/libs.tcl $(FLOW)/settings_top.tcl

$(TOP)/4_1_tree.odb: $(TOP)/4_1_tree.hash
	$(TOP_ENV) $(OPENROAD) -python -exit $(FLOW)/clock_tree_top.py --in $(TOP)/3_place.odb --out $@ \
	> $(TOP)/logs/4_1_tree.log 2>&1

$(TOP)/4_cts.hash: $(TOP)/4_1_tree.odb $(CARRIER)/views/iqt_carrier.lef flow-force
	@$(STAMP) $@ $< $(CARRIER)/views/* constraints/iqt_top.sdc $(FLOW)/cts_top.tcl $(FLOW)/libs.tcl \
	$(FLOW)/settings_top.tcl

$(TOP)/4_cts.odb: $(TOP)/4_cts.hash
	$(TOP_ENV) $(OPENROAD) -exit $(FLOW)/cts_top.tcl > $(TOP)/logs/4_cts.log 2>&1

# CLOCK SQUARES
# In the partition the clock cells of a 10 um square over the density target move to free
# sites nearby (flow/clock_squares.py). The top's clock cells stand on the clock slots of
# its floorplan, which hold any 10 um square to eight, so its tree goes on as built.
$(CARRIER)/4_4_squares.hash: $(CARRIER)/4_cts.odb flow-force
	@$(STAMP) $@ $< $(FLOW)/clock_squares.py $(FLOW)/clock_cells.py

$(CARRIER)/4_4_squares.odb: $(CARRIER)/4_4_squares.hash
	$(OPENROAD) -python -exit $(FLOW)/clock_squares.py --in $(CARRIER)/4_cts.odb --out $@ > $(CARRIER)/logs/4_4_squares.log 2>&1

$(TOP)/4_4_squares.odb: $(TOP)/4_cts.odb
	cp $< $@

# ROUTING AND FINISHING
# The same stages serve both levels from the clock tree on.
define route_stages
$(1)/5_1_grt.hash: $(1)/4_4_squares.odb flow-force
	@$$(STAMP) $$@ $$< $(2) $$(FLOW)/global_route.tcl $$(FLOW)/partition_view.tcl $$(FLOW)/partition_edges.tcl $$(FLOW)/libs.tcl $$(FLOW)/$(3)

$(1)/5_1_grt.odb: $(1)/5_1_grt.hash
	$(4) $$(OPENROAD) -exit $$(FLOW)/global_route.tcl > $(1)/logs/5_1_grt.log 2>&1

$(1)/5_2_route.hash: $(1)/5_1_grt.odb flow-force
	@$$(STAMP) $$@ $$< $$(FLOW)/detail_route.tcl $$(FLOW)/partition_edges.tcl $$(FLOW)/libs.tcl $$(FLOW)/$(3)

$(1)/5_2_route.odb: $(1)/5_2_route.hash
	$(4) $$(OPENROAD) -exit $$(FLOW)/detail_route.tcl > $(1)/logs/5_2_route.log 2>&1

$(1)/5_3_eco.hash: $(1)/5_2_route.odb flow-force
	@$$(STAMP) $$@ $$< $(2) $$(FLOW)/extract.tcl $$(FLOW)/net_names.tcl $$(FLOW)/eco.tcl $$(FLOW)/slew_violators.tcl $$(FLOW)/partition_view.tcl $$(FLOW)/partition_edges.tcl $$(FLOW)/libs.tcl $$(FLOW)/$(3)

$(1)/5_3_eco.odb: $(1)/5_3_eco.hash
	$(4) STAGE=5_2_route $$(OPENROAD) -exit $$(FLOW)/extract.tcl > $(1)/logs/5_3_extract.log 2>&1
	$(4) $$(OPENROAD) -exit $$(FLOW)/eco.tcl > $(1)/logs/5_3_eco.log 2>&1

$(1)/5_4_swap.hash: $(1)/5_3_eco.odb flow-force
	@$$(STAMP) $$@ $$< $(2) $$(FLOW)/extract.tcl $$(FLOW)/net_names.tcl $$(FLOW)/vt_swap.tcl $$(FLOW)/slew_violators.tcl $$(FLOW)/partition_view.tcl $$(FLOW)/libs.tcl $$(FLOW)/$(3)

$(1)/5_4_swap.odb: $(1)/5_4_swap.hash
	$(4) STAGE=5_3_eco $$(OPENROAD) -exit $$(FLOW)/extract.tcl > $(1)/logs/5_4_extract.log 2>&1
	$(4) $$(OPENROAD) -exit $$(FLOW)/vt_swap.tcl > $(1)/logs/5_4_swap.log 2>&1

$(1)/6_final.hash: $(1)/5_4_swap.odb flow-force
	@$$(STAMP) $$@ $$< $(2) $$(FLOW)/finish.tcl $$(FLOW)/net_names.tcl $$(FLOW)/libs.tcl $$(FLOW)/$(3)

$(1)/6_final.odb: $(1)/6_final.hash
	$(4) $$(OPENROAD) -exit $$(FLOW)/finish.tcl > $(1)/logs/6_final.log 2>&1
	PICTURE_DB=$$@ PICTURE=$(1)/6_final.png QT_QPA_PLATFORM=offscreen \
	$$(OPENROAD) -exit $$(FLOW)/picture.tcl > $(1)/logs/6_final_picture.log 2>&1

$(1)/6_final.gds: $(1)/6_final.odb $(5)
	$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/6_final.lyt --reference-dir $(1) --lef-files $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $$(PLATFORM_DIR)/lef/fakeram_256x64.lef $$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(6)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(notdir $(1)) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(5)" \
	  -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(1)/6_final.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1
endef

$(eval $(call route_stages,$(CARRIER),constraints/iqt_carrier.sdc,settings_carrier.tcl,$(CARRIER_ENV),,))
$(eval $(call route_stages,$(TOP),constraints/iqt_top.sdc,settings_top.tcl,$(TOP_ENV),$(CARRIER)/6_final.gds,$(CARRIER)/views/iqt_carrier.lef))

# PARTITION VIEWS
# Each timing view is written in a session of its own corner, since with several corners
# loaded the fast view takes the slow clock-to-output.
$(CARRIER)/views.hash: $(CARRIER)/6_final.odb flow-force
	@$(STAMP) $@ $< $(CARRIER)/6_final.spef constraints/iqt_carrier.sdc $(FLOW)/views.tcl $(FLOW)/libs.tcl \
	$(FLOW)/supply_pieces.py $(FLOW)/settings_top.tcl

# The abstract's supply pins are cut to the pieces where the top's M7 lands (supply_pieces.py).
$(CARRIER)/views/iqt_carrier.lef: $(CARRIER)/views.hash
	$(CARRIER_ENV) CORNERS=ss $(OPENROAD) -exit $(FLOW)/views.tcl > $(CARRIER)/logs/views_ss.log 2>&1
	$(CARRIER_ENV) CORNERS=tt $(OPENROAD) -exit $(FLOW)/views.tcl > $(CARRIER)/logs/views_tt.log 2>&1
	$(CARRIER_ENV) CORNERS=ff $(OPENROAD) -exit $(FLOW)/views.tcl > $(CARRIER)/logs/views_ff.log 2>&1
	$(PYTHON) $(FLOW)/supply_pieces.py --lef $@ --settings $(FLOW)/settings_top.tcl \
	  > $(CARRIER)/logs/views_pieces.log 2>&1 || { rm -f $@; exit 1; }

$(TOP)/views.hash: $(TOP)/6_final.odb flow-force
	@$(STAMP) $@ $< $(TOP)/6_final.spef constraints/iqt_top.sdc $(FLOW)/views.tcl $(FLOW)/libs.tcl

$(TOP)/views/iqt_top.lef: $(TOP)/views.hash
	$(TOP_ENV) CORNERS=ss $(OPENROAD) -exit $(FLOW)/views.tcl > $(TOP)/logs/views_ss.log 2>&1
	$(TOP_ENV) CORNERS=tt $(OPENROAD) -exit $(FLOW)/views.tcl > $(TOP)/logs/views_tt.log 2>&1
	$(TOP_ENV) CORNERS=ff $(OPENROAD) -exit $(FLOW)/views.tcl > $(TOP)/logs/views_ff.log 2>&1

# CI
# Placement must leave no endpoint unconstrained, no SDC name unmatched in any mode, no
# illegal macro and no unconnected supply.
ci-place: $(CARRIER)/3_place.odb
	@for mode in func shift bist; do \
	  $(CARRIER_ENV) SIGNOFF_MODE=$$mode CI_DB=$(CARRIER)/3_place.odb \
	  $(OPENROAD) -exit $(FLOW)/ci_checks.tcl > $(CARRIER)/logs/ci_$$mode.log 2>&1 \
	  || { echo "ci-place: checks failed in $$mode, see $(CARRIER)/logs/ci_$$mode.log"; exit 1; }; \
	  if grep -E "STA-0(349|351|354|361|363|366|471)" $(CARRIER)/logs/ci_$$mode.log; then \
	    echo "ci-place: the SDC names objects that do not exist in $$mode"; exit 1; fi; \
	done
	$(PYTHON) scripts/check_floorplan.py --level iqt_carrier --odb $(CARRIER)/3_place.odb
	@echo "ci-place: passed"
