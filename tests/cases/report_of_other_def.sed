# The report of another layout: the final DEF's listed sha256 changed.
/6_final\.def": "/s/"[0-9a-f]\{64\}"/"0000000000000000000000000000000000000000000000000000000000000000"/
