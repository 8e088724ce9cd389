# Tie the scan enable of the first scan flop in the file to ing_sof
# The testbench holds ing_sof low, so that flop loads its functional input
# and its chain no longer shifts. Only the first match is changed.
/\.SE([^)]*),$/ {
  N
  /\.SI(/ {
    s/\.SE([^)]*)/.SE(ing_sof)/
    :rest
    n
    b rest
  }
}
