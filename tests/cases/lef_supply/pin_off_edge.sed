# Case for flow/views/lef_supply.py: the south VDD pins of the abstract
# start at the VDD strap instead of the die edge
# expect: supply pin VDD of the abstract differs from the database
/^  PIN VDD$/,/^  END VDD$/s/^\( *RECT  [0-9.]* \)0 /\127.35 /
