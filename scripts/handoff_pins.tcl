# Pins, outline and masters of a database

set database $::env(HANDOFF_DATABASE)
if {![file readable $database]} {
  puts "FAIL $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "PROGRESS read $database"

# print the outline in database units
set die [$block getDieArea]
puts "DIE [$block getDefUnits] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# print every box of every block pin
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts "PIN [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# count the instances by master
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts "MASTER $master $count"
}
puts "DONE pins"
