# Patches of the ECO revision, applied in this order
rtl/integrity_status.patch
tb/integrity_status.patch
