# Stall test computed while the cache is stopped, so the renewal cycle sees the last run's position
s/^  if !cache_idle() | index = SLOTS | isundefined(run_page) then$/  if !pipeline_empty() | miss_state != NO_MISS | index = SLOTS | isundefined(run_page) then/
