# release 3.1: release 3.0's flow, with the trim tried once more on the trimmed layout
include $(dir $(DESIGN_CONFIG))v3.mk

# The trim of the first layout left one hold cell at an SRAM input that the repair audit counts as
# excess by its estimate on the final parasitics, which the routes of the trim had moved.
export TRIM_RETRY = 1
