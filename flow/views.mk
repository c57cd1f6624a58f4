# Hand-off views of both levels and the PHY

VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := high_rate low_rate scan_shift
VIEWS_THREADS ?= 4

.PHONY: views-channel views-top views-phy

$(eval $(call channel_stamp,views,flow/channel/views.tcl $(CHANNEL_SETUP) $(CHANNEL_SDC)))
$(eval $(call top_stamp,views,flow/top/views.tcl $(TOP_SETUP) $(TOP_SDC)))

# Copy one built file into the views folder under its hand-off name
define view_copy
$(VIEWS_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Files of one level in the views folder: layout, abstract, netlist, Liberty
# in function and scan shift, parasitics and constraints at each corner and
# mode
view_files = $(patsubst %,$(VIEWS_DIR)/$(1)/$(1)%,.gds .lef .v \
  $(patsubst %,_%.lib,$(VIEW_CORNERS) $(addprefix shift_,$(VIEW_CORNERS))) \
  $(patsubst %,_%.spef,$(VIEW_CORNERS)) $(patsubst %,_%.sdc,$(VIEW_MODES)))

# Partition: parasitics of the other corners and the constraints as read
views-channel: $(call view_files,dqrx_channel) $(VIEWS_DIR)/dqrx_channel/dqrx_channel_pg.v

$(CHANNEL_DIR)/6_final_pg.v: $(CHANNEL_DIR)/6_final.odb ;

$(patsubst %,$(CHANNEL_DIR)/dqrx_channel_%.spef,TT FF): $(CHANNEL_DIR)/dqrx_channel_%.spef: \
    $(CHANNEL_DIR)/6_final.odb $(CHANNEL_DIR)/stamps/views.md5
	$(call channel_openroad,7_views_spef_$*,flow/channel/views.tcl,CHANNEL_VIEW=spef CHANNEL_CORNER=$*,,$(VIEWS_THREADS))

$(patsubst %,$(CHANNEL_DIR)/dqrx_channel_%.sdc,$(VIEW_MODES)): $(CHANNEL_DIR)/dqrx_channel_%.sdc: \
    $(CHANNEL_DIR)/6_final.odb $(CHANNEL_DIR)/6_final.spef $(CHANNEL_DIR)/stamps/views.md5
	$(call channel_openroad,7_views_sdc_$*,flow/channel/views.tcl,CHANNEL_VIEW=sdc CHANNEL_MODE=$*,,$(VIEWS_THREADS))

$(eval $(call view_copy,dqrx_channel/dqrx_channel.gds,$(CHANNEL_DIR)/6_final.gds))
$(eval $(call view_copy,dqrx_channel/dqrx_channel.v,$(CHANNEL_DIR)/6_final.v))
$(eval $(call view_copy,dqrx_channel/dqrx_channel_pg.v,$(CHANNEL_DIR)/6_final_pg.v))
$(eval $(call view_copy,dqrx_channel/dqrx_channel_SS.spef,$(CHANNEL_DIR)/6_final.spef))
$(foreach file,dqrx_channel.lef $(patsubst %,dqrx_channel_%.lib,$(VIEW_CORNERS) $(addprefix shift_,$(VIEW_CORNERS))) \
  $(patsubst %,dqrx_channel_%.spef,TT FF) $(patsubst %,dqrx_channel_%.sdc,$(VIEW_MODES)), \
  $(eval $(call view_copy,dqrx_channel/$(file),$(CHANNEL_DIR)/$(file))))

# Top: abstract, timing models with the partition's views of the same
# corner, parasitics of the other corners and the constraints as read
views-top: $(call view_files,dqrx_top) $(VIEWS_DIR)/dqrx_top/dqrx_top_pg.v

$(TOP_DIR)/6_final_pg.v: $(TOP_DIR)/6_final.odb ;
$(eval $(call view_copy,dqrx_top/dqrx_top_pg.v,$(TOP_DIR)/6_final_pg.v))

$(TOP_DIR)/dqrx_top.lef: $(TOP_DIR)/6_final.odb $(TOP_DIR)/stamps/views.md5
	$(call top_openroad,7_views_lef,flow/top/views.tcl,TOP_VIEW=lef,,$(VIEWS_THREADS))

$(patsubst %,$(TOP_DIR)/dqrx_top_%.spef,TT FF): $(TOP_DIR)/dqrx_top_%.spef: \
    $(TOP_DIR)/6_final.odb $(TOP_DIR)/stamps/views.md5
	$(call top_openroad,7_views_spef_$*,flow/top/views.tcl,TOP_VIEW=spef TOP_CORNER=$*,,$(VIEWS_THREADS))

$(TOP_DIR)/dqrx_top_SS.spef: $(TOP_DIR)/6_final.spef
	cp $< $@

$(patsubst %,$(TOP_DIR)/dqrx_top_%.lib,$(VIEW_CORNERS)): $(TOP_DIR)/dqrx_top_%.lib: $(TOP_DIR)/6_final.odb \
    $(TOP_DIR)/dqrx_top_%.spef $(TOP_CHANNEL_DIR)/dqrx_channel_%.lib $(TOP_DIR)/stamps/views.md5
	$(call top_openroad,7_views_liberty_$*,flow/top/views.tcl,TOP_VIEW=liberty TOP_CORNER=$* \
	  TOP_VIEW_SPEF=$(TOP_DIR)/dqrx_top_$*.spef TOP_VIEW_CHANNEL_LIB=$(TOP_CHANNEL_DIR)/dqrx_channel_$*.lib,,$(VIEWS_THREADS))

$(patsubst %,$(TOP_DIR)/dqrx_top_shift_%.lib,$(VIEW_CORNERS)): $(TOP_DIR)/dqrx_top_shift_%.lib: $(TOP_DIR)/6_final.odb \
    $(TOP_DIR)/dqrx_top_%.spef $(TOP_CHANNEL_DIR)/$(TOP_SHIFT_PREFIX)%.lib $(TOP_DIR)/stamps/views.md5
	$(call top_openroad,7_views_shift_$*,flow/top/views.tcl,TOP_VIEW=shift TOP_CORNER=$* \
	  TOP_VIEW_SPEF=$(TOP_DIR)/dqrx_top_$*.spef TOP_VIEW_CHANNEL_LIB=$(TOP_CHANNEL_DIR)/$(TOP_SHIFT_PREFIX)$*.lib,,$(VIEWS_THREADS))

# The constraints are read with the partition's views of the mode, as the
# placed reports read them
$(patsubst %,$(TOP_DIR)/dqrx_top_%.sdc,$(VIEW_MODES)): $(TOP_DIR)/dqrx_top_%.sdc: \
    $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_DIR)/stamps/views.md5
	$(call top_openroad,7_views_sdc_$*,flow/top/views.tcl,TOP_VIEW=sdc TOP_MODE=$* \
	  $(if $(filter scan_shift,$*),TOP_CHANNEL_LIB_SLOW=$(TOP_CHANNEL_DIR)/$(TOP_SHIFT_PREFIX)SS.lib \
	  TOP_CHANNEL_LIB_FAST=$(TOP_CHANNEL_DIR)/$(TOP_SHIFT_PREFIX)FF.lib),,$(VIEWS_THREADS))

$(eval $(call view_copy,dqrx_top/dqrx_top.gds,$(TOP_DIR)/6_final.gds))
$(eval $(call view_copy,dqrx_top/dqrx_top.v,$(TOP_DIR)/6_final.v))
$(foreach file,dqrx_top.lef $(patsubst %,dqrx_top_%.lib,$(VIEW_CORNERS) $(addprefix shift_,$(VIEW_CORNERS))) \
  $(patsubst %,dqrx_top_%.spef,$(VIEW_CORNERS)) $(patsubst %,dqrx_top_%.sdc,$(VIEW_MODES)), \
  $(eval $(call view_copy,dqrx_top/$(file),$(TOP_DIR)/$(file))))

# PHY: generated from the partition views and the top's layout that the
# hand-off carries, with its model and guide
PHY_VIEW_FILES := $(patsubst %,$(VIEWS_DIR)/phy/dqrx_phy_%.lib,$(VIEW_CORNERS) $(addsuffix _early,$(VIEW_CORNERS)))

views-phy: $(VIEWS_DIR)/phy/dqrx_phy.lef $(PHY_VIEW_FILES) $(VIEWS_DIR)/phy/dqrx_phy.sv $(VIEWS_DIR)/phy/README.md

$(VIEWS_DIR)/phy/dqrx_phy.lef $(PHY_VIEW_FILES) &: $(TOP_DIR)/6_final.def $(TOP_CHANNEL_LEF) \
    $(TOP_CHANNEL_ARRIVAL) phy/make_phy_views.py
	@mkdir -p $(@D)
	phy/make_phy_views.py --channel-views $(TOP_CHANNEL_DIR) --top-def $(TOP_DIR)/6_final.def --out $(@D)

$(eval $(call view_copy,phy/dqrx_phy.sv,phy/dqrx_phy.sv))
$(eval $(call view_copy,phy/README.md,phy/README.md))
