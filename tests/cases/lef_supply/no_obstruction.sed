# Case for flow/views/lef_supply.py: the abstract has no TopMetal2
# obstruction
# expect: no TopMetal2 obstruction
/^  OBS$/,/^  END$/{
  /^ *LAYER TopMetal2 ;$/,/^ *RECT/d
}
