# Patches of the ECO revision, applied in this order
rtl/integrity_status.patch
