# Scan flops in place of plain flops, chains still open

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and keeps its name.
# SE goes to scan_en, which is 0 in functional mode. Until the chains are stitched,
# SI takes the flop's own QN, so no tie net spans the die and the stitcher only
# reconnects SI.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $twin == "NULL" } {
    lappend kept [$inst getName]
    continue
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output
  incr replaced
}

# Sequential cells without a scan twin
set plain 0
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] } {
    incr plain
  }
}

puts "Scan: $replaced flops replaced by scan flops, $plain sequential cells without a twin"
if { [llength $kept] > 0 } {
  puts "Scan: no twin for [llength $kept] flops, such as [lrange $kept 0 4]"
}
