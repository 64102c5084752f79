# ============================================================================
# report.mk : settings of the stage summaries
# ============================================================================
# Every stage is timed in both modes with the project's own constraints
export REPORT_MODES        = func:$(PROJECT_DIR)/constraints/potteryl_vtd_func.sdc \
                             shift:$(PROJECT_DIR)/constraints/potteryl_vtd_shift.sdc
export REPORT_FILL_PATTERN = sg13g2_fill_*
