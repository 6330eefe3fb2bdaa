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
MECO_LEFS = $(ECO_LAYOUT)/platform/lef/asap7_tech_7m.lef $(ECO_LAYOUT)/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ECO_LAYOUT)/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ECO_LAYOUT)/platform/lef/fakeram7_256x256.lef
MECO_SPARE_CELLS = NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L \
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx4_ASAP7_75t_L
MECO_PYTHON_OPENROAD = env ECO_PREFIX=$(ECO_PREFIX) openroad -threads $(THREADS) -no_splash -exit -python

.PHONY: meco-upper meco-cut meco-abc meco-map meco-route meco-final meco-gds meco meco-picture meco-spares

# nets of the frozen layout with wiring above the ECO's layers, which the change must
# leave alone
meco-upper: feco-frozen
	@mkdir -p $(MECO_MAP)
	@$(STAMP) $(ECO_STAMPS)/meco_upper --in flow/meco/upper_nets.py $(ECO_START) --key layers=$(MECO_LAYERS) \
	  --out $(MECO_MAP)/upper_nets.txt -- \
	  env MECO_START=$(ECO_START) MECO_OUT=$(MECO_MAP)/upper_nets.txt MECO_TOP_LAYER=$(lastword $(subst -, ,$(MECO_LAYERS))) \
	  $(MECO_PYTHON_OPENROAD) flow/meco/upper_nets.py

# changed and new registers, their cones cut at nets that the frozen layout has
meco-cut: feco-synth meco-upper
	@test -s $(MECO_FROZEN_LAYOUT_NETLIST) || { echo "meco: FAIL frozen layout netlist $(MECO_FROZEN_LAYOUT_NETLIST) is missing"; exit 1; }
	@mkdir -p $(MECO_MAP)
	@$(STAMP) $(ECO_STAMPS)/meco_cut --in flow/meco/cut.py flow/feco/cones.py flow/netlist.py \
	  $(MECO_FROZEN_LAYOUT_NETLIST) $(ECO_SYNTH) $(MECO_MAP)/upper_nets.txt \
	  --out $(MECO_MAP)/cut.json $(MECO_MAP)/cone.v -- \
	  sh -c '$(PYTHON) flow/meco/cut.py --frozen $(MECO_FROZEN_LAYOUT_NETLIST) --patched $(ECO_SYNTH) \
	    --liberty $(ECO_LIBERTY) --avoid $(MECO_MAP)/upper_nets.txt --out $(MECO_MAP)/cut.json \
	    --cone $(MECO_MAP)/cone.v >$(MECO_MAP)/cut.log'
	@grep -v ' \(changed\|new\) ' $(MECO_MAP)/cut.log

# the cones mapped by ABC on the spare masters alone
meco-abc: meco-cut
	@$(STAMP) $(ECO_STAMPS)/meco_abc --in flow/meco/spare_liberty.py flow/meco/abc.ys $(MECO_MAP)/cone.v \
	  --key cells="$(MECO_SPARE_CELLS)" --out $(MECO_MAP)/mapped.v -- \
	  sh -c '$(PYTHON) flow/meco/spare_liberty.py --liberty $(ECO_SYNTH_BUILD)/platform/lib/asap7sc7p5t_*_LVT_SS_nldm_*.lib \
	      --cells $(MECO_SPARE_CELLS) --out $(MECO_MAP)/spares.lib && \
	    cd $(MECO_MAP) && yosys -q -l abc.log -s $(CURDIR)/flow/meco/abc.ys'
	@sed -n '/Number of cells/,/^$$/p' $(MECO_MAP)/abc.log | tail -n +1

# each mapped cell on a free spare, the database rewired
meco-map: meco-abc feco-frozen feco-platform
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@$(STAMP) $(ECO_STAMPS)/meco_map --in flow/meco/map.py $(MECO_MAP)/cut.json $(MECO_MAP)/mapped.v $(ECO_START) \
	  $(MECO_MAP)/upper_nets.txt --key prefix=$(ECO_PREFIX) \
	  --out $(ECO_PNR)/1_map.odb $(MECO_MAP)/spares_used.tsv $(MECO_MAP)/nets_changed.txt -- \
	  env MECO_START=$(ECO_START) MECO_CUT=$(MECO_MAP)/cut.json MECO_MAPPED=$(MECO_MAP)/mapped.v \
	  MECO_AVOID=$(MECO_MAP)/upper_nets.txt \
	  MECO_OUT=$(ECO_PNR)/1_map.odb MECO_REPORTS=$(MECO_MAP) \
	  $(MECO_PYTHON_OPENROAD) -log $(ECO_LOGS)/1_map.log flow/meco/map.py
	@grep '^meco_map: [0-9]' $(ECO_LOGS)/1_map.log; cat $(MECO_MAP)/spare_demand.txt

# The changed nets lose their wires and are routed in a scratch session in which every
# other net is held as special wiring; their wiring is then spliced into the patched DEF,
# which is read back. The router's result depends on its thread count.
meco-route: meco-map
	@$(STAMP) $(ECO_STAMPS)/meco_route --in flow/meco/unroute.py flow/meco/route.py flow/meco/splice.py flow/meco/join.py \
	  $(ECO_PNR)/1_map.odb $(MECO_MAP)/nets_changed.txt --key threads=$(THREADS) --key layers=$(MECO_LAYERS) \
	  --key iterations=$(MECO_DRT_ITERATIONS) --key rounds=$(MECO_ROUTE_ROUNDS) \
	  --out $(ECO_PNR)/5_route.odb -- \
	  sh -c 'env MECO_IN=$(ECO_PNR)/1_map.odb MECO_NETS=$(MECO_MAP)/nets_changed.txt MECO_OUT=$(ECO_PNR)/2_unrouted.odb \
	      MECO_DEF=$(ECO_PNR)/2_unrouted.def $(MECO_PYTHON_OPENROAD) -log $(ECO_LOGS)/2_unroute.log flow/meco/unroute.py && \
	    rm -f $(ECO_PNR)/3_scratch.def.* && \
	    env MECO_LEFS="$(MECO_LEFS)" MECO_DEF=$(ECO_PNR)/2_unrouted.def MECO_NETS=$(MECO_MAP)/nets_changed.txt \
	      MECO_REPORTS=$(ECO_REPORTS) MECO_OUT_DEF=$(ECO_PNR)/3_scratch.def MECO_THREADS=$(THREADS) MECO_LAYERS=$(MECO_LAYERS) \
	      MECO_DRT_ITERATIONS=$(MECO_DRT_ITERATIONS) MECO_ROUTE_ROUNDS=$(MECO_ROUTE_ROUNDS) \
	      $(MECO_PYTHON_OPENROAD) -log $(ECO_LOGS)/3_route.log flow/meco/route.py && \
	    $(PYTHON) flow/meco/splice.py --patched $(ECO_PNR)/2_unrouted.def \
	      --routed $$(ls -v $(ECO_PNR)/3_scratch.def.[0-9]*) \
	      --nets $(MECO_MAP)/nets_changed.txt --out $(ECO_PNR)/4_spliced.def && \
	    env MECO_LEFS="$(MECO_LEFS)" MECO_DEF=$(ECO_PNR)/4_spliced.def MECO_MAPPED_DB=$(ECO_PNR)/1_map.odb \
	      MECO_OUT=$(ECO_PNR)/5_route.odb $(MECO_PYTHON_OPENROAD) -log $(ECO_LOGS)/5_join.log flow/meco/join.py'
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
