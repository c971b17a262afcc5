# =============================================================================
# settings_droute.tcl
# Cluster detailed-routing rounds, read by the route and ECO stages alone
# =============================================================================
# These take the place of the round counts in settings_route.tcl, which the
# clock-tree and global-route stages read too. C7's detailed route at 12
# threads fell from 35,576 violations after its first round to 1,067 after
# its tenth (80 minutes); the rounds from the sixth on gained about 25
# violations each at 4 to 10 minutes a round, spent in the few windows where
# the global route had overflowed. The route stage therefore ends with round
# 9 (rounds 0 to 9, ten in all), and antenna repair waits for the ECO stage,
# whose incremental route comes after it anyway.

set droute_iterations          9
set antenna_rounds             0
set antenna_droute_iterations  3
