# Net renames
# insert_buffer numbers its buffers and their nets apart, so a net can take the name of another buffer, which
# a Verilog reader takes for one object.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: renamed $renamed nets that shared an instance's name"
