# Top back end: clock tree, routing, GDS and sign-off

# The tile's timing views set the branches' delay, so they count as sources.
TOP_BACKEND := $(TOP_STAGES) $(call src,flow/top/settings.tcl flow/top/clock_figures.tcl flow/top/clock_balance.tcl) \
	$(call src,$(foreach corner,slow fast typical,$(T)/views/eid_tile_$(corner).lib))

.PHONY: cts-top grt-top route-top eco-top final-top gds-top views-top signoff-top

cts-top: $(P)/4_1_cts.odb
grt-top: $(P)/5_1_grt.odb
route-top: $(P)/5_2_route.odb
eco-top: $(P)/5_5_hold.odb
final-top: $(P)/6_final.odb
gds-top: $(P)/6_final.gds
views-top: $(P)/views/eid_top.lef

$(P)/4_1_cts.odb: $(P)/3_4_detail_place.odb $(call src,flow/top/cts.tcl flow/mirror.tcl) $(TOP_BACKEND)
	mkdir -p $(P)/reports
	$(call stage,eid_top,top/cts.tcl,4_1_cts_tree,3_4_detail_place)
	$(call mirror,eid_top,4_1_cts,4_1_cts_tree)

$(P)/5_1_grt.odb: $(P)/4_1_cts.odb $(call src,flow/top/global_route.tcl) $(TOP_BACKEND)
	$(call stage,eid_top,top/global_route.tcl,5_1_grt,4_1_cts)

$(P)/5_2_route.odb: $(P)/5_1_grt.odb $(call src,flow/top/detail_route.tcl) $(TOP_BACKEND)
	$(call stage,eid_top,top/detail_route.tcl,5_2_route,5_1_grt)

# The ECO runs twice. The second round starts from the first one's routes
# and writes its database unchanged when nothing is left to mend.
$(P)/objects/%.spef: $(P)/%.odb $(call src,flow/extract.tcl) $(TOP_STAGES)
	$(call stage,eid_top,extract.tcl,$*_extract,$*)

$(P)/5_3_eco.odb: $(P)/5_2_route.odb $(P)/objects/5_2_route.spef $(call src,flow/top/eco.tcl) $(TOP_BACKEND)
	$(call stage,eid_top,top/eco.tcl,5_3_eco,5_2_route)

$(P)/5_4_eco.odb: $(P)/5_3_eco.odb $(P)/objects/5_3_eco.spef $(call src,flow/top/eco.tcl) $(TOP_BACKEND)
	$(call stage,eid_top,top/eco.tcl,5_4_eco,5_3_eco)

# Hold on the second round's extracted wires, with every other wire kept.
# Detailed routing takes up to three sessions: one that stops on a pin
# without an access point lists the pin, and the next routes that cell's
# nets again (hold_route.tcl).
HOLD_PINS := $(P)/5_5_hold_stopped_pins.txt

$(P)/5_5_hold.odb: $(P)/5_4_eco.odb $(P)/objects/5_4_eco.spef $(call src,flow/top/eco_hold.tcl flow/top/hold_route.tcl) $(TOP_BACKEND)
	$(call stage,eid_top,top/eco_hold.tcl,5_5_hold_groute,5_4_eco)
	rm -f $(HOLD_PINS)
	for attempt in 1 2 3; do \
		listed=$$(cat $(HOLD_PINS) 2>/dev/null | wc -l); \
		if $(call stage,eid_top,top/hold_route.tcl,5_5_hold,5_5_hold_groute); then exit 0; fi; \
		cp $(P)/logs/5_5_hold.log $(P)/logs/5_5_hold_attempt$$attempt.log; \
		[ $$(cat $(HOLD_PINS) 2>/dev/null | wc -l) -gt $$listed ] || exit 1; \
	done; exit 1

# The final stage also writes 6_final.def, 6_final.v and 6_final.spef
$(P)/6_final.odb: $(P)/5_5_hold.odb $(call src,flow/top/finish.tcl) $(TOP_BACKEND)
	$(call stage,eid_top,top/finish.tcl,6_final,5_5_hold)

# GDS
# The cells stay instances of the kit's GDS and each tile is the tile's own
# routed GDS. The kit ships no layout for the SRAM, so it stays a black box.
# KLayout reads the LEF paths in the layer map from the DEF's folder.
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(CURDIR)/$(T)/views/eid_tile.lef
TOP_CELL_GDS := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(P)/6_final.gds: $(P)/6_final.odb $(T)/6_final.gds
	mkdir -p $(P)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(P)/objects/klayout.lyt \
		--lef-files $(TOP_LEFS) --reference-dir $(P)
	GDS_ALLOW_EMPTY='fakeram.*' taskset -c $(CPUS) klayout -zz -rd design_name=eid_top \
		-rd in_def=$(P)/6_final.def -rd in_files="$(TOP_CELL_GDS) $(T)/6_final.gds" \
		-rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(P)/objects/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(P)/logs/6_gds.log
	! grep -q ERROR $(P)/logs/6_gds.log

# Views for chip integration, from the final layout with its parasitics
$(P)/views/eid_top.lef: $(P)/6_final.odb $(call src,flow/top/views.tcl) $(TOP_BACKEND)
	mkdir -p $(P)/views
	for corner in slow fast typical; do \
		export CORNERS=$$corner; \
		$(call stage,eid_top,top/views.tcl,views_$$corner,6_final) || exit 1; \
	done

$(P)/views/eid_top_%.lib: $(P)/views/eid_top.lef ;

signoff-top: $(P)/6_final.gds
	taskset -c $(CPUS) signoff run signoff/eid_top.toml -j $(THREADS) --record --out $(BUILD)/signoff/eid_top
