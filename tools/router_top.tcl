# Router settings of the top, sourced by its placement stage and kept in its
# database for the later stages
#
# The router's repair also buffers nets into and over hardened blocks so
# that switching neighbours cannot throw their edges (RSZ-9972), which no
# limit of the specification asks for and sign-off does not judge: its
# electrical check holds Liberty's and the constraints' slew, load and
# fanout, which repair_design keeps without them. In the first layout of
# release 1.2 these cures took 266 nets at placement and 856 at the first
# repair on the routed wires (RSZ-9972), most of them write-back nets into
# the partitions, where release 1.1 had 614 there. Switched off,
# the top drew 0.82 mW less standard-cell power, with setup and hold better
# at both corners (record "Top power of release 1.2"). Nets over the
# partitions are then not sharpened against crosstalk, which no check of
# the project measures. The partition's repair found no such nets, so its
# settings stay as they were.
set_signoff_parts -noise_cures 0
