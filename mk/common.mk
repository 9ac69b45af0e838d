# CONTENT STAMPS
# Each stage is redone when the content of its inputs changes, whatever the files' dates.
hash = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN and the scan swap has an SDFH for every flop.
# The platform overwrites DONT_USE_CELLS, so it goes on the command line with the platform's own entries.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
