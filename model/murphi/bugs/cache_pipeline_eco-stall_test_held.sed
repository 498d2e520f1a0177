# Registered stall test kept, not cleared, in cycles in which it is not computed
s/^  if !cache_idle() | index = SLOTS | isundefined(run_page) then$/  if !cache_idle() then\
    return stall_clear;\
  end;\
  if index = SLOTS | isundefined(run_page) then/
