# ----------------------------------------------------------------------------
# libs.mk                Corner Liberty lists of the engine's ORFS settings
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
include flow/engine/config.mk
include $(PLATFORM_DIR)/config.mk

.PHONY: SS FF TT
SS:
	@echo $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
FF:
	@echo $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
TT:
	@echo $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
