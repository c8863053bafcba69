# Hold repair after routing mends only the ends that miss, and aims them 2 ps
# past zero. On route 9 of release 1.1 a mended input end lost 1.9 ps again
# when its nets were routed anew, and a margin of 0 on every end padded 919
# ends for one miss on route 8.
set ::missed_hold_options {-hold_missed_only -hold_beyond 2}
