# Five requests, minors 0 to 2 and the trigger at 1, to reach the top minor during a run
s/^  MINOR_MAX: 3;$/  MINOR_MAX: 2;/
s/^  TRIGGER: 2;$/  TRIGGER: 1;/
s/^  REQUESTS: 4;$/  REQUESTS: 5;/
s/^  !init_pending & reenc_held()$/  false/
s/^  reenc_held() & reset_ready$/  false/
/^cover "a write takes the trigger minor while the initialization command waits"$/,/^  !isundefined(trigger_result) & trigger_result = TRIGGER_DRAIN;$/d
/^cover "the initialization command waits for a run"$/,/^  init_pending & run_active;$/d
/^liveness "every re-encryption can end"$/,/^  !reenc_held();$/d
/^  lookup_state = REENC_WAIT & !reenc_early & !run_active;$/a\
\
cover "a write meets the top minor during a run of its page"\
\  lookup_state = REENC_WAIT & run_active;
