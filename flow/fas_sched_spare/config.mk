# fas_sched_spare layout settings: the narrow scheduler with spare cells

include $(FLOW_DIR)/fas_sched_narrow/config.mk
LEVEL_BASE_SETTINGS = $(FLOW_DIR)/fas_sched/config.mk $(FLOW_DIR)/fas_sched_narrow/config.mk
SYNTH_LEVEL = fas_sched

export SPARE_PITCH = 30
export SPARE_REACH = 23
