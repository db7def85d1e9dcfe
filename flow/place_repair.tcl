# The flow sets no dont-use list for the repair after placement.
set_dont_use $::env(DONT_USE_CELLS)
