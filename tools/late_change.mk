# Tool commands of the late change, an ECO on a signed-off routed level

# Each stage reads the last one's database under build/eco/<level>/, and the
# first reads the signed-off build/<level>/final.odb.
# The change's repairs pad only the ends that miss the hold margin. With the
# repair's default, which also pads ends that meet it, they added 485 hold
# buffers to the 181 cells of the change.
late_change_HOLD_ARGS = -hold_missed_only
late_change_environment = $(layout_environment) HOLD_MARGIN=$(HOLD_MARGIN) LAYER_ADJUSTMENT='$(LAYER_ADJUSTMENT)' HOLD_ARGS='$(late_change_HOLD_ARGS)'

# Netlist edit
# The edit starts from the signed-off database, which make rebuilds from the
# committed flow when it is missing, and follows it by content.
build/eco/%/edit.stamp: stamp-always build/%/final.odb
	$(call content_stamp,build/$*/final.odb flow/load.tcl flow/late_change/edit.tcl,)

build/eco/%/edit.odb: build/eco/%/edit.stamp
	$(late_change_environment) $(LAYOUT) flow/late_change/edit.tcl > build/eco/$*/edit.log 2>&1 || { tail -20 build/eco/$*/edit.log; exit 1; }
	@grep -E '^late_change: [0-9]|^late_change: .* is spare' build/eco/$*/edit.log

# Legalization of the new cells alone
build/eco/%/place.stamp: stamp-always build/eco/%/edit.odb
	$(call content_stamp,build/eco/$*/edit.odb build/eco/$*/edit_cells.txt flow/late_change/place.tcl,)

build/eco/%/place.odb: build/eco/%/place.stamp
	$(late_change_environment) $(LAYOUT) flow/late_change/place.tcl > build/eco/$*/place.log 2>&1 || { tail -20 build/eco/$*/place.log; exit 1; }
	@grep -E '^place:|max displacement' build/eco/$*/place.log

# Repair of the changed logic at the slow and fast corners
build/eco/%/repair.stamp: stamp-always build/eco/%/place.odb
	$(call content_stamp,build/eco/$*/place.odb flow/load_corners.tcl flow/late_change/cone.tcl flow/late_change/repair.tcl $(call sdc_of,$*),$(HOLD_MARGIN) $(late_change_HOLD_ARGS))

build/eco/%/repair.odb: build/eco/%/repair.stamp
	$(late_change_environment) $(LAYOUT) flow/late_change/repair.tcl > build/eco/$*/repair.log 2>&1 || { tail -20 build/eco/$*/repair.log; exit 1; }
	@grep -E '^repair: [0-9]|^cone: .* open|^worst slack' build/eco/$*/repair.log

# Route of the changed nets, repair on their extracted wires
build/eco/%/route.stamp: stamp-always build/eco/%/repair.odb
	$(call content_stamp,build/eco/$*/repair.odb flow/late_change/cone.tcl flow/late_change/route.tcl $(call sdc_of,$*),$(HOLD_MARGIN) $(late_change_HOLD_ARGS) $(LAYER_ADJUSTMENT) $(call routing_layers_of,$*) $(call clock_layers_of,$*))

build/eco/%/route.odb: build/eco/%/route.stamp
	$(late_change_environment) $(LAYOUT) flow/late_change/route.tcl > build/eco/$*/route.log 2>&1 || { tail -20 build/eco/$*/route.log; exit 1; }
	@grep -E '^route:|^worst slack' build/eco/$*/route.log

# Fill, final database and extracted timing
build/eco/%/final.stamp: stamp-always build/eco/%/route.odb
	$(call content_stamp,build/eco/$*/route.odb flow/late_change/cone.tcl flow/late_change/finish.tcl,)

build/eco/%/final.odb: build/eco/%/final.stamp
	$(late_change_environment) $(LAYOUT) flow/late_change/finish.tcl > build/eco/$*/finish.log 2>&1 || { tail -20 build/eco/$*/finish.log; exit 1; }
	@grep -E '^worst slack|^tns|^Design area' build/eco/$*/finish.log

# Timing in scan shift, with scan_en free as the flow leaves it
build/eco/%/shift.log: build/eco/%/final.odb flow/late_change/shift.tcl
	$(late_change_environment) SDC=constraints/$*/shift.sdc PORT_HOLD_ALLOWANCE= $(LAYOUT) flow/late_change/shift.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@; grep -E '^worst slack|^tns' $@

# Abstract and timing views, a session a corner
build/eco/%/final_views.log: build/eco/%/final.odb flow/load.tcl flow/late_change/views.tcl
	for corner in SS TT FF; do \
	    $(layout_environment) PORT_HOLD_ALLOWANCE= CORNER=$$corner $(LAYOUT) flow/late_change/views.tcl > $@.$$corner 2>&1 || { tail -20 $@.$$corner; exit 1; }; \
	done
	cat $@.SS $@.TT $@.FF > $@
	@grep -E '^views:' $@

# Equivalence of the ECO netlist with the changed RTL
# The script proves build/<level>/global_place.v with the hints of the RTL's
# own synthesis, so both stand in a folder of their own under those names.
LATE_CHANGE_RTL ?= build/eco_src/rtl
late_change_sources = $$(ls $(abspath $(LATE_CHANGE_RTL))/*.v | sort | tr '\n' ' ')

build/eco/%/equivalence.log: build/eco/%/final.odb tools/synth.tcl tools/equivalence.sh $(if $(filter build/eco_src/rtl,$(LATE_CHANGE_RTL)),build/eco_src/patches.log)
	@ls $(LATE_CHANGE_RTL)/*.v > /dev/null || { echo "equivalence: no RTL in $(LATE_CHANGE_RTL)"; exit 1; }
	rm -rf build/eco/$*/proof
	mkdir -p build/eco/$*/proof/build/$*
	cd build/eco/$*/proof/build/$* && SYNTH_TOP=$* SYNTH_OUT=. SDC_DIR=/opt/signoff SYNTH_SDC=$(abspath $(call sdc_of,$*)) \
	    SYNTH_SOURCES="$(late_change_sources)" SYNTH_MACROS='$($*_MACROS)' \
	    SYNTH_BLACKBOXES='$($*_BLACKBOXES)' SYNTH_PARAMETERS='$($*_PARAMETERS)' THREADS=$(THREADS) \
	    $(SYNTHESIS) $(abspath tools/synth.tcl) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	cp build/eco/$*/final.v build/eco/$*/proof/build/$*/global_place.v
	cd build/eco/$*/proof && THREADS=$(THREADS) $(abspath tools/equivalence.sh) $* "$(late_change_sources)" '$($*_BLACKBOXES)' '$($*_MACROS)' '$($*_SCAN_CHAINS)' '$($*_PARAMETERS)' \
	    > $(abspath $@).new 2>&1; status=$$?; cat $(abspath $@).new; mv $(abspath $@).new $(abspath $@); exit $$status

# The top on the changed slice, a session a corner
# It reads the signed-off top database with the changed slice's abstract and
# views, writes the top's DEF, netlist, parasitics, abstract and timing views
# under build/eco/impairment_engine, and fails when the DEF or the netlist
# differs from the signed-off one, since the change keeps the top's own layout.
LATE_CHANGE_LEVEL_DIRS = impairment_slice=build/eco/impairment_slice
late_change_top = impairment_engine

build/eco/$(late_change_top)/final_views.log: build/$(late_change_top)/final.odb build/eco/impairment_slice/final_views.log \
    $(foreach block,$($(late_change_top)_BLOCKS),build/$(block)/final_views.log) flow/load.tcl flow/abstract.tcl flow/late_change/top.tcl scripts/same_layout.sh
	@mkdir -p build/eco/$(late_change_top)
	for corner in SS TT FF; do \
	    MODULE=$(late_change_top) MACROS='$($(late_change_top)_MACROS)' BLOCKS='$($(late_change_top)_BLOCKS)' SDC=$(call sdc_of,$(late_change_top)) \
	    LEVEL_DIRS='$(LATE_CHANGE_LEVEL_DIRS)' CORNER=$$corner $(LAYOUT) flow/late_change/top.tcl > $@.$$corner 2>&1 || { tail -20 $@.$$corner; exit 1; }; \
	done
	cat $@.SS $@.TT $@.FF > $@.new
	scripts/same_layout.sh build/$(late_change_top) build/eco/$(late_change_top) >> $@.new || { tail -25 $@.new; exit 1; }
	@mv $@.new $@; grep -E '^top:|^views:' $@
