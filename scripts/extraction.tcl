# Parasitics at the corners that sign-off times: the kit's nominal extraction
# rules, with wire capacitance scaled to maximum RC at the slow corner and to
# minimum RC at the fast one. The sign-off's own parasitics of run t1 carry
# these scales in their SPEF headers (C_UNIT 1.12 PF slow, 1 typical, 0.88 fast).
set ::extraction_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# The platform's RC script (set_layer_rc) writes its estimation resistances
# into the technology layers, where the extractor reads them: vias of 2 ohm
# against the technology LEF's 20, and other per-square values. Extraction for
# sign-off starts from the technology LEF's resistances, so they are set back.
proc technology_resistances {lef} {
  set values {}
  set layer ""
  set in [open $lef]
  foreach line [split [read $in] "\n"] {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $in
  if {[dict size $values] == 0} {
    error "$lef: no layer resistance found"
  }
  return $values
}

proc restore_technology_resistances {lef} {
  set tech [ord::get_db_tech]
  dict for {name ohms} [technology_resistances $lef] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "$lef: layer $name is not in the database"
    }
    $layer setResistance $ohms
  }
}

# one nominal extraction, written once and again at each corner with its
# capacitance scale; returns the corners' files
proc write_corner_parasitics {lef rules corners folder} {
  restore_technology_resistances $lef
  extract_parasitics -ext_model_file $rules
  file mkdir $folder
  set nominal $folder/nominal.spef
  write_spef $nominal
  set in [open $nominal]
  set text [read $in]
  close $in
  set files {}
  foreach corner $corners {
    set scale [dict get $::extraction_capacitance_scale $corner]
    set scaled $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      error "$nominal: no C_UNIT line of 1 PF"
    }
    set file $folder/$corner.spef
    set out [open $file w]
    puts -nonewline $out $scaled
    close $out
    dict set files $corner $file
  }
  return $files
}

# the corners' parasitics, each read for its corner
proc annotate_corners {lef rules corners folder} {
  dict for {corner file} [write_corner_parasitics $lef $rules $corners $folder] {
    read_spef -corner $corner $file
  }
}
