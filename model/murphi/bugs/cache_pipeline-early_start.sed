# Next lookup starts two cycles before the macro write
# A larger tracker and no order checks let the stale read show first.
s/return next_request() < SLOTS & pipeline_empty() & miss_state/return next_request() < SLOTS \& !at_tag.valid \& !at_data.valid \& miss_state/
/a younger lookup misses/d
/a younger lookup overflows/d
s/^  TRACKER: 2;/  TRACKER: 4;/
