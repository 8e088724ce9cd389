# Placed copy with one macro turned R180

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "macro_r180: turned [$inst getName] to R180"
    break
  }
}
write_db $::env(BAD_ODB)
