# ----------------------------------------------------------------------------
# checks.mk  Landing checks and own scripts
# ----------------------------------------------------------------------------

include scripts/own.mk

.PHONY: ci signoff

ci:
	scripts/ci.sh

# Both levels from their sources to GDS, the hand-off views, the sign-off
# command on both levels and every own check. It runs outside CI, for about
# two hours.
signoff:
	scripts/signoff.sh
