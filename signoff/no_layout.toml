# No ir feed points, for the function checks and the early sign-off, which run before the final DEF exists
