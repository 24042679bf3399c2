# Tool commands of the implementation flow

THREADS ?= 4
SYNTHESIS = gatesyn
LAYOUT = laypnr -threads $(THREADS) -exit

# Record the content of a stage's inputs and settings
# The stamp is rewritten only when that content changes, and a stage depends on
# its stamp alone, so make redoes a stage on a change of content, never on a date.
define content_stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' '$(2)'; for file in $(1); do printf '%s ' $$file; sha256sum < $$file || exit 1; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

layout_environment = MODULE=$* MACROS='$($*_MACROS)' BLOCKS='$($*_BLOCKS)' SDC=$(call sdc_of,$*) ROUTING_LAYERS=$(call routing_layers_of,$*) CLOCK_LAYERS=$(call clock_layers_of,$*) PORT_HOLD_ALLOWANCE=$($*_PORT_HOLD_ALLOWANCE) HOLD_ARGS='$($*_HOLD_ARGS)'

.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: stamp-always

# Synthesis
build/%/synth.stamp: stamp-always
	$(call content_stamp,$(RTL_SOURCES) tools/synth.tcl $(call sdc_of,$*),$($*_SYNTH_SETTINGS))

build/%/synth.v: build/%/synth.stamp
	cd build/$* && SYNTH_TOP=$* SYNTH_OUT=. SDC_DIR=/opt/signoff SYNTH_SDC=$(abspath $(call sdc_of,$*)) \
	    SYNTH_SOURCES='$(abspath $(RTL_SOURCES))' SYNTH_MACROS='$($*_MACROS)' \
	    SYNTH_BLACKBOXES='$($*_BLACKBOXES)' SYNTH_PARAMETERS='$($*_PARAMETERS)' THREADS=$(THREADS) \
	    $(SYNTHESIS) $(abspath tools/synth.tcl) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	@grep -E 'FLOW-040|^worst slack|^total negative' build/$*/synth.log
	$(PYTHON) scripts/vt_share.py build/$*/synth.v > build/$*/synth_vt.rpt; status=$$?; cat build/$*/synth_vt.rpt; exit $$status

# Floorplan, power grid and scan flops
build/%/floorplan.stamp: stamp-always build/%/synth.v $$(foreach block,$$($$*_BLOCKS),build/$$(block)/final_views.log)
	$(call content_stamp,build/$*/synth.v $(FLOORPLAN_SCRIPTS) $(filter-out %/clock_trunk.tcl %/port_buffers.tcl,$(wildcard flow/$*/*.tcl)) $(call sdc_of,$*) $(foreach block,$($*_BLOCKS),build/$(block)/$(block).lef $(foreach role,slow typical fast,build/$(block)/$(block)_$(role).lib)),$($*_MACROS) $(call routing_layers_of,$*) $(call clock_layers_of,$*))

build/%/floorplan.odb: build/%/floorplan.stamp
	$(layout_environment) $(LAYOUT) flow/floorplan.tcl > build/$*/floorplan.log 2>&1 || { tail -20 build/$*/floorplan.log; exit 1; }
	@grep -E '^scan:|^Design area' build/$*/floorplan.log

# Global placement and scan stitching
build/%/global_place.stamp: stamp-always build/%/floorplan.odb
	$(call content_stamp,build/$*/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl,$($*_PLACE_DENSITY) $($*_SCAN_CHAINS) $($*_SPARES_NEAR))

build/%/global_place.odb: build/%/global_place.stamp
	$(layout_environment) SCAN_CHAINS='$($*_SCAN_CHAINS)' PLACE_DENSITY=$($*_PLACE_DENSITY) SPARES_NEAR='$($*_SPARES_NEAR)' \
	    $(LAYOUT) flow/global_place.tcl > build/$*/global_place.log 2>&1 || { tail -20 build/$*/global_place.log; exit 1; }
	@grep -E '^scan:|^spares:|GPL-1019' build/$*/global_place.log

# Repair and detailed placement
build/%/place.stamp: stamp-always build/%/global_place.odb
	$(call content_stamp,build/$*/global_place.odb flow/detail_place.tcl,)

build/%/place.odb: build/%/place.stamp
	$(layout_environment) $(LAYOUT) flow/detail_place.tcl > build/$*/place.log 2>&1 || { tail -20 build/$*/place.log; exit 1; }
	@grep -E '^worst slack|^tns|^Design area' build/$*/place.log
	$(PYTHON) scripts/vt_share.py build/$*/place.v > build/$*/place_vt.rpt; status=$$?; cat build/$*/place_vt.rpt; exit $$status

# Equivalence of the globally placed netlist with the RTL
# The checker refuses inputs in its working folder and paths through links, so
# it runs in the real build folder with its inputs one folder below.
build/%/equivalence.log: build/%/global_place.odb tools/equivalence.sh
	THREADS=$(THREADS) tools/equivalence.sh $* '$(abspath $(RTL_SOURCES))' '$($*_BLACKBOXES)' '$($*_MACROS)' '$($*_SCAN_CHAINS)' '$($*_PARAMETERS)' > $@.new 2>&1; \
	    status=$$?; cat $@.new; mv $@.new $@; exit $$status

# Constraint, macro and supply checks of a stage
# A constraint that matches nothing is only a warning of the timer, so its
# messages fail the check here.
build/%/check_setup.log: build/%/global_place.odb flow/check_setup.tcl
	$(layout_environment) STAGE=global_place $(LAYOUT) flow/check_setup.tcl > $@.new 2>&1; status=$$?; \
	    grep -E '^FAIL|^check:|not found' $@.new; mv $@.new $@; \
	    if grep -qE '^\[WARNING STA-[0-9]+\].*not found' $@; then echo "check: a constraint matches nothing"; exit 1; fi; \
	    exit $$status

# Hold repair at the top pads only the ends that miss the margin
# Left to itself, the repair also pads ends that meet the margin, to keep slack
# in hand. At the top that gave 4,020 hold buffers on paths that met hold, 2,137
# of them on scan hops, where the flow's hold and sign-off's agree within 1 ps.
impairment_engine_HOLD_ARGS = -hold_missed_only

# Clock tree and repair at the slow and fast corners
# The tree builder trades skew for slack unless -max_skew bounds it, and the
# clock-pin slew limit of sign-off is 60 ps at the typical corner.
CTS_ARGS = -max_skew 30 -max_sink_slew 50
REPAIR_HOOK = tools/hooks/repair.tcl

build/%/cts.stamp: stamp-always build/%/place.odb
	$(call content_stamp,build/$*/place.odb flow/load_corners.tcl flow/cts.tcl $(wildcard flow/$*/clock_trunk.tcl flow/$*/port_buffers.tcl) $(REPAIR_HOOK) $(call sdc_of,$*),$(CTS_ARGS) $(HOLD_MARGIN) $($*_PORT_HOLD_ALLOWANCE) $($*_HOLD_ARGS))

build/%/cts.odb: build/%/cts.stamp
	$(layout_environment) CTS_ARGS='$(CTS_ARGS)' HOLD_MARGIN=$(HOLD_MARGIN) REPAIR_HOOK=$(REPAIR_HOOK) \
	    $(LAYOUT) flow/cts.tcl > build/$*/cts.log 2>&1 || { tail -20 build/$*/cts.log; exit 1; }
	@grep -E '^cts:|^worst slack|^tns|^Design area' build/$*/cts.log

# Global route, repair on the routes and antenna check
build/%/global_route.stamp: stamp-always build/%/cts.odb
	$(call content_stamp,build/$*/cts.odb flow/global_route.tcl $(REPAIR_HOOK),$(LAYER_ADJUSTMENT) $(HOLD_MARGIN) $(call routing_layers_of,$*) $(call clock_layers_of,$*) $($*_PORT_HOLD_ALLOWANCE) $($*_HOLD_ARGS))

build/%/global_route.odb: build/%/global_route.stamp
	$(layout_environment) LAYER_ADJUSTMENT='$(LAYER_ADJUSTMENT)' HOLD_MARGIN=$(HOLD_MARGIN) REPAIR_HOOK=$(REPAIR_HOOK) \
	    $(LAYOUT) flow/global_route.tcl > build/$*/global_route.log 2>&1 || { tail -20 build/$*/global_route.log; exit 1; }
	@grep -E '^global_route:|^worst slack|^tns|^Design area|GRT-0096|GRT-0018|[Oo]verflow' build/$*/global_route.log | tail -20

# Detailed route
ROUTE_ARGS =

build/%/route.stamp: stamp-always build/%/global_route.odb
	$(call content_stamp,build/$*/global_route.odb flow/detail_route.tcl,$(ROUTE_ARGS) $(call routing_layers_of,$*) $(call clock_layers_of,$*))

build/%/route.odb: build/%/route.stamp
	$(layout_environment) ROUTE_ARGS='$(ROUTE_ARGS)' \
	    $(LAYOUT) flow/detail_route.tcl > build/$*/route.log 2>&1 || { tail -20 build/$*/route.log; exit 1; }
	@grep -E '^route:' build/$*/route.log

# Timing ECO on the routed layout
ECO_HOOK = tools/hooks/eco.tcl

build/%/eco.stamp: stamp-always build/%/route.odb
	$(call content_stamp,build/$*/route.odb flow/eco.tcl $(ECO_HOOK),$(HOLD_MARGIN) $(call routing_layers_of,$*) $(call clock_layers_of,$*) $($*_PORT_HOLD_ALLOWANCE) $($*_HOLD_ARGS))

build/%/eco.odb: build/%/eco.stamp
	$(layout_environment) HOLD_MARGIN=$(HOLD_MARGIN) ECO_HOOK=$(ECO_HOOK) \
	    $(LAYOUT) flow/eco.tcl > build/$*/eco.log 2>&1 || { tail -20 build/$*/eco.log; exit 1; }
	@grep -E '^eco:|^worst slack|^tns' build/$*/eco.log

# Fill, final database and extracted timing
build/%/final.stamp: stamp-always build/%/eco.odb
	$(call content_stamp,build/$*/eco.odb flow/finish.tcl,)

build/%/final.odb: build/%/final.stamp
	$(layout_environment) $(LAYOUT) flow/finish.tcl > build/$*/finish.log 2>&1 || { tail -20 build/$*/finish.log; exit 1; }
	@grep -E '^finish:|^worst slack|^tns|^Design area' build/$*/finish.log

# Abstract and timing views of the routed partition, a session a corner
build/%/final_views.stamp: stamp-always build/%/final.odb
	$(call content_stamp,build/$*/final.odb flow/load.tcl flow/final_views.tcl flow/abstract.tcl $(call sdc_of,$*),)

build/%/final_views.log: build/%/final_views.stamp
	for corner in SS TT FF; do \
	    $(layout_environment) PORT_HOLD_ALLOWANCE= CORNER=$$corner $(LAYOUT) flow/final_views.tcl > $@.$$corner 2>&1 || { tail -20 $@.$$corner; exit 1; }; \
	done
	cat $@.SS $@.TT $@.FF > $@
	@grep -E '^views:' $@
