# ============================================================================
# pnr.mk : place-and-route tool and how a stage runs
# ============================================================================

PNR_TOOL    ?= laypnr
PNR_THREADS ?= 8

# A stage is one Tcl script under flow/, which reads the previous stage's
# database and writes its own. Its log stays beside the database.
define pnr_stage
	@echo "stage $(1)"
	@$(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS) flow/$(1).tcl \
	  > $(PNR_DIR)/$(1).log 2>&1 || { tail -40 $(PNR_DIR)/$(1).log; exit 1; }
endef

# A script outside the stage chain, with its own log and environment.
define pnr_script
	@$(3) $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS) $(1) \
	  > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
