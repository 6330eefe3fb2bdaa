# Metal-only ECO on the frozen final layout, named by its folder of patches (ECO=eco/<n>).
# It shares the patched copy and its synthesis with the functional-ECO lane (mk/feco.mk);
# spare mapping takes the place of cell import and placement, and every base layer, M1,
# and V4 to M7 stay as they are.
MECO_MAP = $(ECO_DIR)/map
MECO_FROZEN_LAYOUT_NETLIST ?= $(PNR_DIR)/final.v
# M2 to M4 alone left the change with router violations in the spare strip after three
# attempts of different kinds (run record m1), so the change also takes V4 and M5.
MECO_LAYERS ?= M2-M5
MECO_DRT_ITERATIONS ?= 16
MECO_ROUTE_ROUNDS ?= 3
# Cone cutting and spare mapping (run record m2): frozen gate nets within 30 um of a
# changed register and arriving by 600 ps at SS serve as boundaries; half of each spare
# group stays free for the router; a net drives at most 4 loads, a frozen cell 2 new ones.
MECO_REACH_UM ?= 30
MECO_LATEST_PS ?= 600
MECO_GROUP_SHARE ?= 0.5
MECO_FANOUT ?= 4
MECO_FROZEN_GATE_LOADS ?= 2
MECO_LEFS = $(ECO_LAYOUT)/platform/lef/asap7_tech_7m.lef $(ECO_LAYOUT)/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ECO_LAYOUT)/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ECO_LAYOUT)/platform/lef/fakeram7_256x256.lef
MECO_SPARE_CELLS = NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L \
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx4_ASAP7_75t_L
MECO_PYTHON_OPENROAD = env ECO_PREFIX=$(ECO_PREFIX) openroad -threads $(THREADS) -no_splash -exit -python

.PHONY: meco-upper meco-arrivals meco-cut meco-abc meco-map meco-route meco-final meco-gds meco meco-picture meco-spares

# nets of the frozen layout with wiring above the ECO's layers, which the change must
# leave alone, and the place of each instance
meco-upper: feco-frozen
	@mkdir -p $(MECO_MAP)
	@$(STAMP) $(ECO_STAMPS)/meco_upper --in flow/meco/upper_nets.py $(ECO_START) --key layers=$(MECO_LAYERS) \
	  --out $(MECO_MAP)/upper_nets.txt $(MECO_MAP)/positions.tsv -- \
	  env MECO_START=$(ECO_START) MECO_OUT=$(MECO_MAP)/upper_nets.txt MECO_POSITIONS=$(MECO_MAP)/positions.tsv \
	  MECO_TOP_LAYER=$(lastword $(subst -, ,$(MECO_LAYERS))) \
	  $(MECO_PYTHON_OPENROAD) flow/meco/upper_nets.py

# the latest arrival at SS of each frozen gate's net, from the frozen layout's parasitics
meco-arrivals: feco-frozen feco-platform
	@mkdir -p $(MECO_MAP)
	@$(STAMP) $(ECO_STAMPS)/meco_arrivals --in flow/meco/arrivals.tcl flow/config.tcl $(ROUTE_SDC) $(ECO_START) \
	  $(ECO_START_SPEF) --out $(MECO_MAP)/arrivals.tsv -- \
	  env BUILD=$(ECO_LAYOUT) MECO_START=$(ECO_START) MECO_START_SPEF=$(ECO_START_SPEF) MECO_OUT=$(MECO_MAP)/arrivals.tsv \
	  $(OPENROAD) -log $(ECO_LOGS)/0_arrivals.log flow/meco/arrivals.tcl

# changed and new registers, their cones cut at nets that the frozen layout has
# A frozen gate's net serves as a boundary only if it arrives early enough at SS to leave
# the change most of the cycle, and lies within reach of a changed register (run record m2).
meco-cut: feco-synth meco-upper meco-arrivals
	@test -s $(MECO_FROZEN_LAYOUT_NETLIST) || { echo "meco: FAIL frozen layout netlist $(MECO_FROZEN_LAYOUT_NETLIST) is missing"; exit 1; }
	@mkdir -p $(MECO_MAP)
	@$(STAMP) $(ECO_STAMPS)/meco_cut --in flow/meco/cut.py flow/feco/cones.py flow/netlist.py \
	  $(MECO_FROZEN_LAYOUT_NETLIST) $(ECO_SYNTH) $(MECO_MAP)/upper_nets.txt $(MECO_MAP)/positions.tsv $(MECO_MAP)/arrivals.tsv \
	  --key reach=$(MECO_REACH_UM) --key latest=$(MECO_LATEST_PS) \
	  --out $(MECO_MAP)/cut.json $(MECO_MAP)/cone.v -- \
	  sh -c '$(PYTHON) flow/meco/cut.py --frozen $(MECO_FROZEN_LAYOUT_NETLIST) --patched $(ECO_SYNTH) \
	    --liberty $(ECO_LIBERTY) --avoid $(MECO_MAP)/upper_nets.txt --positions $(MECO_MAP)/positions.tsv \
	    --reach $(MECO_REACH_UM) --arrivals $(MECO_MAP)/arrivals.tsv --latest $(MECO_LATEST_PS) \
	    --out $(MECO_MAP)/cut.json --cone $(MECO_MAP)/cone.v >$(MECO_MAP)/cut.log'
	@grep -v '^meco_cut: \(changed\|new\) ' $(MECO_MAP)/cut.log

# the cones mapped by ABC on the spare masters alone
meco-abc: meco-cut
	@$(STAMP) $(ECO_STAMPS)/meco_abc --in flow/meco/spare_liberty.py flow/meco/abc.ys $(MECO_MAP)/cone.v \
	  --key cells="$(MECO_SPARE_CELLS)" --out $(MECO_MAP)/mapped.v -- \
	  sh -c '$(PYTHON) flow/meco/spare_liberty.py --liberty $(ECO_SYNTH_BUILD)/platform/lib/asap7sc7p5t_*_LVT_SS_nldm_*.lib \
	      --cells $(MECO_SPARE_CELLS) --out $(MECO_MAP)/spares.lib && \
	    cd $(MECO_MAP) && yosys -q -l abc.log -s $(CURDIR)/flow/meco/abc.ys'
	@sed -n '/Number of cells/,/^$$/p' $(MECO_MAP)/abc.log | tail -n +1

# Each mapped cell on a free spare, the database rewired, in passes (flow/meco/map_passes.py):
# the first may take every spare of a group, and the slack of each of its cells at SS
# (placement parasitics) orders the next, which keep a share of each group free for the
# router, so that the critical cells take the spares nearest their connections; the
# least slack of each cell so far orders each pass, until an assignment repeats.
MECO_PASSES ?= 8
meco-map: meco-abc feco-frozen feco-platform
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS) $(MECO_MAP)
	@$(STAMP) $(ECO_STAMPS)/meco_map --in flow/meco/map.py flow/meco/map_passes.py flow/meco/criticality.tcl \
	  flow/config.tcl $(ROUTE_SDC) $(MECO_MAP)/cut.json $(MECO_MAP)/mapped.v $(ECO_START) $(MECO_MAP)/upper_nets.txt \
	  --key prefix=$(ECO_PREFIX) --key share=$(MECO_GROUP_SHARE) --key fanout=$(MECO_FANOUT) \
	  --key frozen_loads=$(MECO_FROZEN_GATE_LOADS) --key passes=$(MECO_PASSES) \
	  --out $(ECO_PNR)/1_map.odb $(MECO_MAP)/spares_used.tsv $(MECO_MAP)/nets_changed.txt \
	  $(MECO_MAP)/nets_route.txt $(MECO_MAP)/nets_trimmed.tsv -- \
	  env MECO_START=$(ECO_START) MECO_CUT=$(MECO_MAP)/cut.json MECO_MAPPED=$(MECO_MAP)/mapped.v \
	    MECO_AVOID=$(MECO_MAP)/upper_nets.txt MECO_FANOUT=$(MECO_FANOUT) MECO_FROZEN_GATE_LOADS=$(MECO_FROZEN_GATE_LOADS) \
	    ECO_PREFIX=$(ECO_PREFIX) BUILD=$(ECO_LAYOUT) \
	  $(PYTHON) flow/meco/map_passes.py --map-command "$(MECO_PYTHON_OPENROAD)" --sta-command "$(OPENROAD)" \
	    --share $(MECO_GROUP_SHARE) --passes $(MECO_PASSES) --out $(ECO_PNR)/1_map.odb --reports $(MECO_MAP) \
	    --logs $(ECO_LOGS)
	@grep '^meco_map: ' $(ECO_LOGS)/1_map.log | grep -v 'lost its function\|_reg on spare'; cat $(MECO_MAP)/spare_demand.txt

# The changed nets lose their wires and are routed in a scratch session in which every
# other net is held as special wiring; their wiring is then spliced into the patched DEF,
# which is read back. The router's result depends on its thread count.
meco-route: meco-map
	@$(STAMP) $(ECO_STAMPS)/meco_route --in flow/meco/unroute.py flow/meco/route.py flow/meco/splice.py flow/meco/join.py \
	  $(ECO_PNR)/1_map.odb $(MECO_MAP)/nets_route.txt $(MECO_MAP)/nets_trimmed.tsv --key threads=$(THREADS) \
	  --key layers=$(MECO_LAYERS) --key iterations=$(MECO_DRT_ITERATIONS) --key rounds=$(MECO_ROUTE_ROUNDS) \
	  --out $(ECO_PNR)/5_route.odb -- \
	  sh -c 'env MECO_IN=$(ECO_PNR)/1_map.odb MECO_NETS=$(MECO_MAP)/nets_route.txt MECO_TRIMMED=$(MECO_MAP)/nets_trimmed.tsv \
	      MECO_OUT=$(ECO_PNR)/2_unrouted.odb MECO_DEF=$(ECO_PNR)/2_unrouted.def MECO_ROUTE_OUT=$(ECO_PNR)/2_route_nets.txt \
	      $(MECO_PYTHON_OPENROAD) flow/meco/unroute.py >$(ECO_LOGS)/2_unroute.log 2>&1 && \
	    rm -f $(ECO_PNR)/3_scratch.def.* && \
	    env MECO_LEFS="$(MECO_LEFS)" MECO_DEF=$(ECO_PNR)/2_unrouted.def MECO_NETS=$(ECO_PNR)/2_route_nets.txt \
	      MECO_REPORTS=$(ECO_REPORTS) MECO_OUT_DEF=$(ECO_PNR)/3_scratch.def MECO_THREADS=$(THREADS) MECO_LAYERS=$(MECO_LAYERS) \
	      MECO_DRT_ITERATIONS=$(MECO_DRT_ITERATIONS) MECO_ROUTE_ROUNDS=$(MECO_ROUTE_ROUNDS) \
	      $(MECO_PYTHON_OPENROAD) flow/meco/route.py >$(ECO_LOGS)/3_route.log 2>&1 && \
	    $(PYTHON) flow/meco/splice.py --patched $(ECO_PNR)/2_unrouted.def \
	      --routed $$(ls -v $(ECO_PNR)/3_scratch.def.[0-9]*) \
	      --nets $(ECO_PNR)/2_route_nets.txt --out $(ECO_PNR)/4_spliced.def && \
	    env MECO_LEFS="$(MECO_LEFS)" MECO_DEF=$(ECO_PNR)/4_spliced.def MECO_MAPPED_DB=$(ECO_PNR)/1_map.odb \
	      MECO_OUT=$(ECO_PNR)/5_route.odb $(MECO_PYTHON_OPENROAD) flow/meco/join.py >$(ECO_LOGS)/5_join.log 2>&1'
	@grep -h '^meco_' $(ECO_LOGS)/2_unroute.log $(ECO_LOGS)/3_route.log $(ECO_LOGS)/5_join.log

meco-final: meco-route
	@$(STAMP) $(ECO_STAMPS)/meco_final --in flow/meco/final.tcl flow/measure.tcl flow/config.tcl $(ROUTE_SDC) \
	  $(ECO_PNR)/5_route.odb \
	  --out $(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.spef $(ECO_PNR)/final.v -- \
	  env BUILD=$(ECO_LAYOUT) $(OPENROAD) -log $(ECO_LOGS)/6_final.log flow/meco/final.tcl

meco-gds: meco-final
	@$(STAMP) $(ECO_STAMPS)/meco_gds --in flow/gds.py $(ECO_PNR)/final.def $(ECO_LAYOUT)/platform/KLayout/asap7_7m.lyt \
	  $(KIT_CELL_GDS) --out $(ECO_PNR)/final.gds -- \
	  $(GDS_PYTHON) flow/gds.py --def $(ECO_PNR)/final.def --lyt $(ECO_LAYOUT)/platform/KLayout/asap7_7m.lyt \
	  --top hlu --gds $(KIT_CELL_GDS) --out $(ECO_PNR)/final.gds
	$(CHECK_GDS_LAYERS) $(ECO_PNR)/final.gds

# the ECO layout, from the frozen database to GDS
meco: meco-gds

# used and free spares of the ECO layout, and the capacity left beside the counters
meco-spares:
	$(MAKE) --no-print-directory spares SPARE_DB=$(ECO_PNR)/final.odb SPARE_MAP=$(MECO_MAP)/spares_used.tsv

# the ECO layout with its used spares marked apart from the free ones
MECO_PICTURE = $(ECO_DIR)/picture
meco-picture:
	@mkdir -p $(MECO_PICTURE)
	DB=$(ECO_PNR)/final.odb DEF=$(MECO_PICTURE)/final.def $(OPENROAD) flow/picture.tcl
	tail -n +2 $(MECO_MAP)/spares_used.tsv >$(MECO_PICTURE)/marked.txt
	$(PICTURE_PYTHON) flow/picture.py $(MECO_PICTURE)/final.def $(ECO_LAYOUT)/platform $(MECO_PICTURE)/final.png \
	  $(MECO_PICTURE)/marked.txt

# the nets_rerouted goal of hlu_eco2 against the mapping's list of changed nets
meco-frozen-goal:
	$(PYTHON) flow/meco/frozen_goal.py --nets $(MECO_MAP)/nets_changed.txt --removed $(MECO_MAP)/nets_removed.txt \
	  --config signoff/hlu_eco2.toml --check

# The trimmed-net check of flow/meco/unroute.py must find a net cut off from its driver
# (tests/cases/trim_driver.py) and route it again; it reads the mapping of ECO 2.
TRIM_ECO_DIR ?= $(BUILD)/feco/2
meco-trim-fails:
	@mkdir -p $(BUILD)/tests
	@for file in $(TRIM_ECO_DIR)/layout/hlu/1_map.odb $(TRIM_ECO_DIR)/map/nets_trimmed.tsv $(TRIM_ECO_DIR)/map/nets_route.txt; do \
	  test -s $$file || { echo "meco_unroute: FAIL the mapping's $$file is missing"; exit 1; }; \
	done
	env MECO_IN=$(TRIM_ECO_DIR)/layout/hlu/1_map.odb MECO_TRIMMED=$(TRIM_ECO_DIR)/map/nets_trimmed.tsv \
	  BAD_TRIMMED=$(BUILD)/tests/trim_driver.tsv BAD_NET=$(BUILD)/tests/trim_driver_net.txt \
	  openroad -threads $(THREADS) -no_splash -exit -python tests/cases/trim_driver.py
	env MECO_IN=$(TRIM_ECO_DIR)/layout/hlu/1_map.odb MECO_NETS=$(TRIM_ECO_DIR)/map/nets_route.txt \
	  MECO_TRIMMED=$(BUILD)/tests/trim_driver.tsv MECO_OUT=$(BUILD)/tests/trim_driver.odb \
	  MECO_DEF=$(BUILD)/tests/trim_driver.def MECO_ROUTE_OUT=$(BUILD)/tests/trim_driver_route.txt \
	  openroad -threads $(THREADS) -no_splash -exit -python flow/meco/unroute.py >$(BUILD)/tests/trim_driver.log 2>&1
	@grep '^meco_unroute' $(BUILD)/tests/trim_driver.log
	@if ! grep -qxF -f $(BUILD)/tests/trim_driver_net.txt $(BUILD)/tests/trim_driver_route.txt; then \
	  echo "meco_unroute kept the wiring of $$(cat $(BUILD)/tests/trim_driver_net.txt) without its driver"; exit 1; fi
	@rm -f $(BUILD)/tests/trim_driver.odb $(BUILD)/tests/trim_driver.def
	@echo "meco_unroute found the net cut off from its driver and routes it again, as it must"
