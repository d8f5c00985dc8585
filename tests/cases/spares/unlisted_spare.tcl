# ---------------------------------------------------------------
# unlisted_spare.tcl: ECO top copy with an unlisted spare in use
# ---------------------------------------------------------------
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# The buffer of the ECO's group leaves its tie for a net that the ECO
# uses, and goes back under dont_touch.
set buffer [$block findInst spare_g26_buf0]
set input [$buffer findITerm A]
$buffer setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect [$block findNet _04805_]
$buffer setDoNotTouch 1
[$block findNet spare_g26_low] setDoNotTouch 1

write_db $::env(CASE_OUTPUT)
