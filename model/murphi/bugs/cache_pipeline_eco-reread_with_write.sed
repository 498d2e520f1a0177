# Block re-read at the same edge as the write of the new minor
s/^\( *\)reread := 2;$/\1reread := 1;/
