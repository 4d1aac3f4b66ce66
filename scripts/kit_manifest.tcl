# banned cells and the installed file behind each derived one
proc read_manifest {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {"banned_cells":\s*\{([^\}]*)\}} $text -> entries]} {
    error "$file lists no banned cells"
  }
  set banned [lsort [lmap {match name} [regexp -all -inline {"([^"]+)":} $entries] {set name}]]
  set sources {}
  set files [string range $text [string first {"files":} $text] end]
  foreach entry [regexp -all -inline {\{[^\{\}]*\}} $files] {
    if {[regexp {"file":\s*"([^"]+)"} $entry -> name] && [regexp {"source":\s*"([^"]+)"} $entry -> source]} {
      dict set sources $name $source
    }
  }
  list $banned $sources
}
