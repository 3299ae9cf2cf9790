# B0: the hold and transition ECO on each level's routed A0 database (eco/eco.tcl), the slice first, and the top
# on the B0 slice's views
ECO_MAKE = $(MAKE) --no-print-directory -f eco/level.mk
ECO_TOP = $(ECO_MAKE) LEVEL=rqc SLICE_DIR=build/rqc_slice_b0

.PHONY: slice-b0 top-b0 slice-b0-timing top-b0-timing slice-b0-equivalence top-b0-equivalence slice-b0-moved \
  top-b0-moved slice-b0-clock-wires top-b0-clock-wires slice-b0-hold-share top-b0-hold-share slice-b0-checks \
  top-b0-checks b0

b0: top-b0 slice-b0-checks top-b0-checks

slice-b0: slice-final
	$(ECO_MAKE) LEVEL=rqc_slice b0 views

top-b0: top-final slice-b0
	$(ECO_TOP) b0 views

slice-b0-timing slice-b0-equivalence slice-b0-moved slice-b0-clock-wires slice-b0-hold-share: slice-b0-%: slice-b0
	$(ECO_MAKE) LEVEL=rqc_slice $(subst -,_,$*)

top-b0-timing top-b0-equivalence top-b0-moved top-b0-clock-wires top-b0-hold-share: top-b0-%: top-b0
	$(ECO_TOP) $(subst -,_,$*)

slice-b0-checks: slice-b0-timing slice-b0-equivalence slice-b0-moved slice-b0-clock-wires slice-b0-hold-share
top-b0-checks: top-b0-timing top-b0-equivalence top-b0-moved top-b0-clock-wires top-b0-hold-share
