# Moves dec_valid from the north edge to the south edge of a placed DEF.
/^    - dec_valid /,/;/s/+ \(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* )/+ \1 ( \2 500 )/
