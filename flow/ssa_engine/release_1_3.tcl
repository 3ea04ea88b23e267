# SPARE CELLS
# Release 1.3 adds a pool of spare cells to release 1.2's finished layout and keeps every other
# setting of release 1.2.
source [file dirname [info script]]/release_1_2.tcl
