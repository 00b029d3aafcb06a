# ============================================================================
# stage_key.tcl : content key of one flow stage
# ============================================================================

# The key covers the Setup section and the stage's own section of the
# config, settings given as NAME=VALUE, and the content of every input file,
# the key of the stage before among them. The key file is rewritten only
# when the key changes, so make reruns a stage only when an input did.

package require sha256

lassign $argv key_file section config
set inputs [lrange $argv 3 end]

proc read_file {name} {
  set channel [open $name rb]
  set text [read $channel]
  close $channel
  return $text
}

# Config lines of the Setup section and of the stage's own section
set current ""
set settings ""
foreach line [split [read_file $config] "\n"] {
  if {[regexp {^# ([A-Z][a-z]+)$} $line -> title]} {
    set current $title
  }
  if {$current eq "Setup" || $current eq $section} {
    append settings $line "\n"
  }
}

set token [sha2::SHA256Init]
sha2::SHA256Update $token "section $section\n$settings"
foreach input $inputs {
  if {[string match *=* $input]} {
    sha2::SHA256Update $token "value $input\n"
  } elseif {[file isfile $input]} {
    sha2::SHA256Update $token "file $input [sha2::sha256 -hex [read_file $input]]\n"
  } else {
    puts stderr "stage_key: missing input $input"
    exit 1
  }
}
set key [sha2::Hex [sha2::SHA256Final $token]]

if {[file exists $key_file] && [string trim [read_file $key_file]] eq $key} {
  exit 0
}
file mkdir [file dirname $key_file]
set channel [open $key_file w]
puts $channel $key
close $channel
puts "stage key changed: $key_file"
