# fas_slice_spare layout settings: the slice with spare cells

include $(FLOW_DIR)/fas_slice/config.mk
LEVEL_BASE_SETTINGS = $(FLOW_DIR)/fas_slice/config.mk
SYNTH_LEVEL = fas_slice

# Spare groups at most 30 um apart, and within 23 um of every standard cell
# at placement, which leaves 2 um of the 25 um limit for legalization
export SPARE_PITCH = 30
export SPARE_REACH = 23
