# Pin status

# Give the reference pins back the status of the release 1.2 layout. They
# were fixed only to keep the pin placer off them, and nothing after it moves
# a pin.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
  }
}
