# repair again on global-route parasitics
export SKIP_INCREMENTAL_REPAIR = 0
