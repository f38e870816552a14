# Router commands of the own sign-off checks

# The checks' flat timing and layout figures run in the router, which times the
# engine flat, eight tiles included, in under half a minute.
CHECK_TIMER = laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS)
