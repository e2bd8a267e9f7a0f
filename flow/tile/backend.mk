# Tile back end: scan chains, clock tree, routing, GDS, views and sign-off

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TILE_BACKEND := $(TILE_STAGES) $(call src,flow/tile/settings.tcl flow/tile/stage_procs.tcl)

.PHONY: scan-tile cts-tile grt-tile route-tile eco-tile final-tile gds-tile signoff-tile

scan-tile: $(T)/3_5_scan_chains.odb
cts-tile: $(T)/4_1_cts.odb
grt-tile: $(T)/5_1_grt.odb
route-tile: $(T)/5_2_route.odb
eco-tile: $(T)/5_3_eco.odb
final-tile: $(T)/6_final.odb
gds-tile: $(T)/6_final.gds

$(T)/3_5_scan_chains.odb: $(T)/3_4_detail_place.odb $(call src,flow/scan_stitch.tcl) $(TILE_STAGES)
	mkdir -p $(T)/reports
	$(call stage,eid_tile,scan_stitch.tcl,3_5_scan_chains,3_4_detail_place)

$(T)/4_1_cts.odb: $(T)/3_5_scan_chains.odb $(call src,flow/tile/cts.tcl flow/mirror.tcl) $(TILE_BACKEND)
	$(call stage,eid_tile,tile/cts.tcl,4_1_cts_tree,3_5_scan_chains)
	$(call mirror,eid_tile,4_1_cts,4_1_cts_tree)

$(T)/5_1_grt.odb: $(T)/4_1_cts.odb $(call src,flow/tile/global_route.tcl) $(TILE_BACKEND)
	$(call stage,eid_tile,tile/global_route.tcl,5_1_grt,4_1_cts)

$(T)/5_2_route.odb: $(T)/5_1_grt.odb $(call src,flow/tile/detail_route.tcl) $(TILE_BACKEND)
	$(call stage,eid_tile,tile/detail_route.tcl,5_2_route,5_1_grt)

$(T)/5_3_eco.odb: $(T)/5_2_route.odb $(call src,flow/tile/eco.tcl) $(TILE_BACKEND)
	$(call stage,eid_tile,tile/eco.tcl,5_3_eco,5_2_route)

# The final stage also writes 6_final.def, 6_final.v and 6_final.spef
$(T)/6_final.odb: $(T)/5_3_eco.odb $(call src,flow/tile/finish.tcl) $(TILE_BACKEND)
	$(call stage,eid_tile,tile/finish.tcl,6_final,5_3_eco)

# GDS
# The cells stay instances of the kit's GDS. The layer map is the platform's
# .lyt, whose LEF paths KLayout reads from the DEF's folder.
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(T)/6_final.gds: $(T)/6_final.odb
	mkdir -p $(T)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(T)/objects/klayout.lyt \
		--lef-files $(TILE_LEFS) --reference-dir $(T)
	taskset -c $(CPUS) klayout -zz -rd design_name=eid_tile -rd in_def=$(T)/6_final.def \
		-rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd layer_map= \
		-rd out_file=$@ -rd tech_file=$(T)/objects/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(T)/logs/6_gds.log
	! grep -q ERROR $(T)/logs/6_gds.log

# Views for the top, from the routed tile with its parasitics
# Each corner writes its model, measures its port arcs and joins them into
# its view. The corners run side by side, because the arcs take about half
# an hour a corner, and each one's output goes to its logs only.
VIEW_ARCS := $(call src,flow/view_arcs.tcl flow/view_arcs.py)

$(T)/views/eid_tile.lef: $(T)/6_final.odb $(call src,flow/tile/views.tcl) $(VIEW_ARCS) $(TILE_STAGES)
	mkdir -p $(T)/views
	jobs=; for corner in slow fast typical; do \
		export CORNERS=$$corner; \
		{ $(call stage,eid_tile,tile/views.tcl,views_$$corner,6_final) && \
		$(call stage,eid_tile,view_arcs.tcl,view_arcs_$$corner,6_final) && \
		python3 flow/view_arcs.py $(T)/views/eid_tile_$${corner}_model.lib $(T)/views/eid_tile_$$corner.arcs \
			$(T)/views/eid_tile_$$corner.lib; } > /dev/null & \
		jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status

$(T)/views/eid_tile_%.lib: $(T)/views/eid_tile.lef ;

signoff-tile: $(T)/6_final.gds
	taskset -c $(CPUS) signoff run signoff/eid_tile.toml -j $(THREADS) --record --out $(BUILD)/signoff/eid_tile
