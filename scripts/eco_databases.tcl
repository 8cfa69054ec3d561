set misses 0
proc report_item {passed name text} {
  puts [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::misses
  }
}

proc open_database {file} {
  if {![file readable $file]} {
    report_item 0 read "$file is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  if {[$db getChip] eq "NULL"} {
    report_item 0 read "$file holds no design"
    exit 1
  }
  return [[$db getChip] getBlock]
}
