# ----------------------------------------------------------------------------
# checks.mk  Landing checks and own scripts
# ----------------------------------------------------------------------------

include scripts/own.mk

.PHONY: ci signoff

ci:
	scripts/ci.sh

# Both levels from their sources to GDS, the ECO on them, the sign-off
# command on the ECO's configurations and every own check. It runs outside
# CI, for about four and a half hours.
signoff:
	scripts/signoff.sh
