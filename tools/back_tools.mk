# GDS
# KLayout's Python module streams the routed DEF with the layouts of the cells and the SRAM.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
