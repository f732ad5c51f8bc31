read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
foreach inst [lrange [$block getInsts] 0 [expr {$::env(COUNT) - 1}]] {
    odb::dbInst_destroy $inst
}
write_db $::env(COPY_ODB)
puts "removed $::env(COUNT) of [expr {[llength [$block getInsts]] + $::env(COUNT)}] instances"
