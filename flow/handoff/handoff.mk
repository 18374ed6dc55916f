# Hand-off views for the controller's top level, built from the final database of a run
# make handoff HANDOFF_FROM=<build folder of the run>

HANDOFF_FROM ?= build
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN = $(HANDOFF_FROM)/flow/results/asap7/mebsuta_cra/$(FLOW_VARIANT)
HANDOFF_ODB = $(HANDOFF_RUN)/6_final.odb
HANDOFF_SPEF = $(HANDOFF_RUN)/6_final.spef
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks

# Libraries by corner, as the flow names them
# RVT is read too, because the SDC's drivers are RVT buffers, as in sign-off.
handoff_corner = $(shell $(ORFS) FLOW_STAGE=final print-$(1) | sed -n 's/^$(1): //p')
handoff_with_rvt = $(1) $(foreach lib,$(1),$(if $(findstring _LVT_,$(lib)),$(subst _LVT_,_RVT_,$(lib))))
HANDOFF_LIBS_SS = $(call handoff_with_rvt,$(call handoff_corner,SLOW_LIB_FILES))
HANDOFF_LIBS_FF = $(call handoff_with_rvt,$(call handoff_corner,FAST_LIB_FILES))
HANDOFF_LIBS_TT = $(call handoff_with_rvt,$(call handoff_corner,TC_NLDM_LIB_FILES)) \
	$(subst _LVT_,_SLVT_,$(call handoff_corner,TC_NLDM_LIB_FILES)) $(call handoff_corner,ADDITIONAL_LIBS)
HANDOFF_TECH_LEF = $(call handoff_corner,TECH_LEF)

# One OpenROAD or OpenSTA session a corner, with one thread each; make -j3 runs the corners side by side.
# Each session's time and peak memory go to checks/NAME.time.
handoff_time = /usr/bin/time -o $(HANDOFF_CHECKS)/$(1).time -f "$(1) %e s %M kB"
handoff_session = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/mebsuta_cra.$(mode)_$(corner).sdc))
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/mebsuta_cra_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/mebsuta_cra_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF_DIR)/mebsuta_cra.gds $(HANDOFF_DIR)/mebsuta_cra.lef $(HANDOFF_DIR)/mebsuta_cra.v \
	$(HANDOFF_DIR)/mebsuta_cra.phys.v $(HANDOFF_LIBERTY) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_VERDICTS = $(HANDOFF_CHECKS)/ports.pass $(HANDOFF_CHECKS)/gds.pass \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/timing_$(corner).pass) \
	$(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_CHECKS)/$(notdir $(sdc:.sdc=)).pass)

.PHONY: handoff handoff_views
handoff: $(HANDOFF_VIEWS) $(HANDOFF_VERDICTS)
	python3 flow/handoff/manifest.py $(HANDOFF_DIR) $(HANDOFF_ODB) $(HANDOFF_VIEWS)
	cat $(HANDOFF_CHECKS)/*.time
handoff_views: $(HANDOFF_VIEWS)

$(HANDOFF_CHECKS)/.folder:
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_CHECKS)
	touch $@

# GDS with filler cells, as the flow merged it
$(HANDOFF_DIR)/mebsuta_cra.gds: $(HANDOFF_RUN)/6_final.gds $(HANDOFF_CHECKS)/.folder
	cp $< $@

# Netlists and abstract
$(HANDOFF_DIR)/mebsuta_cra.v $(HANDOFF_DIR)/mebsuta_cra.phys.v $(HANDOFF_CHECKS)/layout.txt &: \
		$(HANDOFF_ODB) flow/handoff/views.tcl $(HANDOFF_CHECKS)/.folder
	$(handoff_session) $(call handoff_time,views) openroad -exit -no_init -threads 1 flow/handoff/views.tcl > $(HANDOFF_CHECKS)/views.log 2>&1 \
		|| { tail -20 $(HANDOFF_CHECKS)/views.log; exit 1; }

$(HANDOFF_DIR)/mebsuta_cra.lef: $(HANDOFF_CHECKS)/layout.txt flow/handoff/abstract_filter.py
	python3 flow/handoff/abstract_filter.py $(HANDOFF_CHECKS)/abstract_bloated.lef $@

# Parasitics
# The kit's extraction rules hold one process corner, so every corner's SPEF
# is the flow's own extraction of the final database.
$(HANDOFF_DIR)/spef/mebsuta_cra_%.spef: $(HANDOFF_SPEF) $(HANDOFF_CHECKS)/.folder
	cp $< $@

# Standalone SDC of each mode at each corner
# In func, scan_out is timed only from the ring chain's last flop, under the
# ring crossings' bound that ignores clock latency, so its budget stays plain.
HANDOFF_PLAIN_PORTS_func = scan_out*
$(HANDOFF_DIR)/sdc/mebsuta_cra.%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) flow/handoff/timing.tcl flow/handoff/sdc_filter.py flow/handoff/port_slack.tcl \
		constraints/func.sdc constraints/shift.sdc $(HANDOFF_CHECKS)/.folder
	$(eval mode := $(word 1,$(subst _, ,$*)))
	$(eval corner := $(word 2,$(subst _, ,$*)))
	$(handoff_session) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_SDC=constraints/$(mode).sdc \
		HANDOFF_LIBS='$(HANDOFF_LIBS_$(corner))' \
		$(call handoff_time,sdc_$*) openroad -exit -no_init -threads 1 flow/handoff/timing.tcl > $(HANDOFF_CHECKS)/sdc_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_CHECKS)/sdc_$*.log; exit 1; }
	python3 flow/handoff/sdc_filter.py standalone $(HANDOFF_CHECKS)/$*.raw.sdc $(HANDOFF_CHECKS)/$*.latency.txt $@ \
		"Mebsuta-CRA, $(mode) mode at $(corner), in ps: constraints/$(mode).sdc with each port budget counted from its reference register's clock arrival" \
		'$(HANDOFF_PLAIN_PORTS_$(mode))'

# Timing models, func mode
# One corner's libraries a session: with several corners loaded, OpenSTA links
# the cells of the last library read and the model takes its header from the first.
$(HANDOFF_DIR)/lib/mebsuta_cra_%.lib: $(HANDOFF_DIR)/sdc/mebsuta_cra.func_%.sdc flow/handoff/model.tcl flow/handoff/liberty_filter.py
	python3 flow/handoff/sdc_filter.py model $< $(HANDOFF_CHECKS)/model_$*.sdc
	$(handoff_session) HANDOFF_CORNER=$* HANDOFF_LIBS='$(HANDOFF_LIBS_$*)' \
		$(call handoff_time,model_$*) openroad -exit -no_init -threads 1 flow/handoff/model.tcl > $(HANDOFF_CHECKS)/model_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_CHECKS)/model_$*.log; exit 1; }
	python3 flow/handoff/liberty_filter.py $(HANDOFF_CHECKS)/model_$*.raw.lib $@ $(firstword $(HANDOFF_LIBS_$*))

# Read-back checks
# Each writes a .pass file only when its comparison holds; the log beside it keeps the table.
HANDOFF_CELL_LEFS = $(call handoff_corner,SC_LEF) $(call handoff_corner,ADDITIONAL_LEFS)
# The kit ships the SRAM macros as abstracts without layout, so they stay empty cells in the GDS.
HANDOFF_ABSTRACT_MASTERS = fakeram_256x128 fakeram7_64x28
# Ports that the func SDC bounds by exceptions only (reset and ring crossing bounds, scan in func)
HANDOFF_EXCEPTION_PORTS = 'rst_*' 'scan_*'
# Largest difference of a port's slack between the netlist with its parasitics and the model
# The inputs agree exactly. Clock-to-output is read from a seven-point load
# table, and on the final database of flow-6e3c803 the model gave up to 7.5 ps
# more output slack than the netlist (FF, cpl_valid), which 5 ps did not pass.
HANDOFF_MODEL_TOLERANCE = 10
# Between the project's SDC and the standalone one, whose numbers stand for the reference registers
HANDOFF_SDC_TOLERANCE = 1

$(HANDOFF_CHECKS)/gds.pass: $(HANDOFF_DIR)/mebsuta_cra.gds $(HANDOFF_CHECKS)/layout.txt flow/handoff/check_gds.py
	$(PYTHON_EXE) flow/handoff/check_gds.py $< $(HANDOFF_CHECKS)/layout.txt $(HANDOFF_ABSTRACT_MASTERS) \
		| tee $(HANDOFF_CHECKS)/gds.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

$(HANDOFF_CHECKS)/ports.pass: $(HANDOFF_DIR)/mebsuta_cra.lef $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/mebsuta_cra.phys.v \
		$(HANDOFF_CHECKS)/timing_SS.pass flow/handoff/check_ports.tcl flow/handoff/compare_ports.py
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_CELL_LEFS='$(HANDOFF_CELL_LEFS)' \
		HANDOFF_CORNERS='$(HANDOFF_CORNERS)' $(call handoff_time,check_ports) openroad -exit -no_init -threads 1 flow/handoff/check_ports.tcl \
		> $(HANDOFF_CHECKS)/check_ports.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/check_ports.log; exit 1; }
	python3 flow/handoff/compare_ports.py $(HANDOFF_CHECKS)/ports.txt $(HANDOFF_CHECKS)/layout.txt \
		$(HANDOFF_CHECKS)/netlist_SS.ports $(HANDOFF_LIBERTY) | tee $(HANDOFF_CHECKS)/ports.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# Netlist with SPEF against the model, in OpenSTA
$(HANDOFF_CHECKS)/timing_%.pass: $(HANDOFF_DIR)/lib/mebsuta_cra_%.lib $(HANDOFF_DIR)/mebsuta_cra.v $(HANDOFF_DIR)/spef/mebsuta_cra_%.spef \
		$(HANDOFF_DIR)/sdc/mebsuta_cra.func_%.sdc flow/handoff/check_timing.tcl flow/handoff/port_timing.tcl flow/handoff/compare_slacks.py flow/handoff/port_slack.tcl
	python3 flow/handoff/sdc_filter.py ports $(HANDOFF_DIR)/sdc/mebsuta_cra.func_$*.sdc $(HANDOFF_CHECKS)/ports_$*.sdc
	python3 flow/handoff/model_top.py $(HANDOFF_DIR)/mebsuta_cra.v $(HANDOFF_CHECKS)/model_top.v
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_ROLE=netlist HANDOFF_LIBS='$(HANDOFF_LIBS_$*)' \
		$(call handoff_time,timing_$*_netlist) sta -no_splash -exit -threads 1 flow/handoff/check_timing.tcl > $(HANDOFF_CHECKS)/timing_$*_netlist.log 2>&1 \
		|| { tail -20 $(HANDOFF_CHECKS)/timing_$*_netlist.log; exit 1; }
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_ROLE=model HANDOFF_LIBS=$(HANDOFF_DIR)/lib/mebsuta_cra_$*.lib \
		$(call handoff_time,timing_$*_model) sta -no_splash -exit -threads 1 flow/handoff/check_timing.tcl > $(HANDOFF_CHECKS)/timing_$*_model.log 2>&1 \
		|| { tail -20 $(HANDOFF_CHECKS)/timing_$*_model.log; exit 1; }
	python3 flow/handoff/compare_slacks.py $(HANDOFF_CHECKS)/timing_$*_netlist.slack $(HANDOFF_CHECKS)/timing_$*_model.slack \
		$(HANDOFF_MODEL_TOLERANCE) "model $*" --model $(HANDOFF_EXCEPTION_PORTS) | tee $(HANDOFF_CHECKS)/timing_$*.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# Standalone SDC against the project's, on the final database
$(HANDOFF_CHECKS)/mebsuta_cra.%.pass: $(HANDOFF_DIR)/sdc/mebsuta_cra.%.sdc flow/handoff/check_sdc.tcl flow/handoff/compare_slacks.py \
		flow/handoff/port_slack.tcl
	$(eval mode := $(word 1,$(subst _, ,$*)))
	$(eval corner := $(word 2,$(subst _, ,$*)))
	$(handoff_session) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_LIBS='$(HANDOFF_LIBS_$(corner))' \
		$(call handoff_time,check_sdc_$*) openroad -exit -no_init -threads 1 flow/handoff/check_sdc.tcl > $(HANDOFF_CHECKS)/check_sdc_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_CHECKS)/check_sdc_$*.log; exit 1; }
	python3 flow/handoff/compare_slacks.py $(HANDOFF_CHECKS)/$*.project.slack $(HANDOFF_CHECKS)/$*.standalone.slack \
		$(HANDOFF_SDC_TOLERANCE) "sdc $*" | tee $(HANDOFF_CHECKS)/sdc_$*.compare.log; test $${PIPESTATUS[0]} -eq 0
	touch $@
