# A run whose failures all stand on the pending list, which the sign-off passes as SIGNOFF OPEN.
s/^\( "verdict": \)"PASS",$/\1"OPEN",/
