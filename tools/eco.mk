# ECO LAYOUT
# The ECO's layout sessions and its finishing run use six threads.
ECO_LAYOUT_THREADS ?= 6
ECO_LAYOUT_EXE = $(shell command -v $(PNR))
ECO_LAYOUT_SCRIPT = $(PNR) -no_init -exit -threads $(ECO_LAYOUT_THREADS)
