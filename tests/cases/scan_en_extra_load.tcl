# check_scan_en.tcl on the database with one extra load of scan_en: a new
# flip-flop whose D pin joins the net of the first scan flop's SE pin. The
# database is edited in memory as it is read and never written.
rename read_db read_db_file

proc read_db {args} {
  read_db_file {*}$args
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      break
    }
  }
  set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
  set load [odb::dbInst_create $block $master scan_en_extra_load]
  [$load findITerm D] connect $net
  puts "extra load: scan_en_extra_load/D on [$net getName]"
}

source [file join [file dirname [info script]] .. .. scripts check_scan_en.tcl]
