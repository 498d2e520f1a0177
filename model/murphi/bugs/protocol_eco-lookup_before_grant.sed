# Lookups go on between the trigger and the grant
s/^  return lookup_state = LOOKUP$/  return (lookup_state = LOOKUP | (lookup_state = REENC_WAIT \& !run_active))/
