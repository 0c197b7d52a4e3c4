# -----------------------------------------------------------------------------
# reports.mk  Slack by path class and picture of the final layout
# -----------------------------------------------------------------------------

REPORTS_DIR    ?= build/reports
LAYOUT_PICTURE ?= $(BACKEND_DIR)/11_final_layout.png
REPORT_TIMEOUT ?= 1800

.PHONY: path-classes layout-picture

# =============================================================================
# Slack by path class
# =============================================================================

# Setup at the slow corner and hold at the fast corner, in each mode, with
# one session for each mode and corner. CLASS_DB names an earlier stage's
# database, timed on estimated wires (CLASS_PARASITICS placement or global).
CLASS_SESSIONS   ?= func:SLOW func:FAST shift:SLOW shift:FAST
CLASS_DB         ?= $(BACKEND_DIR)/11_final.odb
CLASS_PARASITICS ?= extract
CLASS_DIR        ?= $(REPORTS_DIR)
CLASS_THREADS    ?= $(FLOW_THREADS)

path-classes: $(CLASS_DIR)/path_classes.rpt

$(CLASS_DIR)/path_classes.rpt: $(CLASS_DB) scripts/path_classes.tcl scripts/path_classes.py \
                               $(FLOW_SDC) $(SHIFT_SDC)
	@mkdir -p $(CLASS_DIR)/logs
	rm -f $(CLASS_DIR)/path_classes*
	for session in $(CLASS_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    CLASS_MODE=$$mode CLASS_CORNER=$$corner CLASS_DIR=$(CLASS_DIR) CLASS_PARASITICS=$(CLASS_PARASITICS) \
	        STAGE_INPUT=$< FLOW_THREADS=$(CLASS_THREADS) \
	        timeout $(REPORT_TIMEOUT) $(PNR_RUN) scripts/path_classes.tcl 2>&1 \
	        | tee $(CLASS_DIR)/logs/path_classes_$${mode}_$${corner}.log || exit 1; \
	done
	python3 scripts/path_classes.py $(CLASS_DIR) $< $(CLASS_PARASITICS)

# =============================================================================
# Layout picture
# =============================================================================

layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(BACKEND_DIR)/11_final.def scripts/layout_picture.tcl scripts/mark_spares.py
	@mkdir -p $(REPORTS_DIR)/logs
	PICTURE_DEF=$< PICTURE_PNG=$(basename $@)_plain.png timeout $(REPORT_TIMEOUT) env $(PICTURE_RUN) \
	    scripts/layout_picture.tcl 2>&1 | tee $(REPORTS_DIR)/logs/layout_picture.log
	python3 scripts/mark_spares.py $< $(basename $@)_plain.png $@

# The committed picture of release 1.4, reduced to 64 colours so that it
# stays small
.PHONY: doc-picture
doc-picture: $(LAYOUT_PICTURE)
	convert $< -resize 75% -colors 64 PNG8:doc/layout_1_4.png

# Placed and hold cells, and the use of the middle strip
.PHONY: strip-use
strip-use: $(BACKEND_DIR)/11_final.odb scripts/strip_use.tcl
	@mkdir -p $(REPORTS_DIR)
	STAGE_INPUT=$< $(PNR_RUN) scripts/strip_use.tcl 2>&1 | tee $(REPORTS_DIR)/strip_use.log
	grep -q '^strip_use: middle strip' $(REPORTS_DIR)/strip_use.log
