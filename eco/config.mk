include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# BANNED CELLS
# The repair loop splits its make command at spaces, so the list cannot go on the command line. It is read from
# the updated kit here, and the platform appends its own list after this file.
ifeq ($(wildcard $(ECO_KIT)/banned_cells.txt),)
  $(error no banned cell list in ECO_KIT ($(ECO_KIT)): run eco/kit_update.py first)
endif
export DONT_USE_CELLS := $(shell cat $(ECO_KIT)/banned_cells.txt)
