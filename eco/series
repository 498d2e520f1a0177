# Patches of the ECO revision, applied in this order
# Each RTL patch is one ECO and one layout stage on the routed slice
rtl/integrity_status.patch
tb/integrity_status.patch
rtl/overflow_headroom.patch
tb/overflow_headroom.patch
