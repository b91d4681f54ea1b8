# ============================================================================
# dispatch_granted_far_low.sed
# ECO survivor 91, granted lane's far bit held low
# ============================================================================
s/far\[i\] <= grant\[i\] \&\& granted_far;/far[i] <= 1'b0;/
