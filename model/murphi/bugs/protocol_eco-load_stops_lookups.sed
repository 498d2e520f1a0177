# Key load stops the lookups, not only the intake into the line slots
s/^  return lookup_state = LOOKUP$/  return lookup_state = LOOKUP \& !load_pending/
