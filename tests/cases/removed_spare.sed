# Removes one spare cell of a DEF with its connections, which the spare cell check must refuse
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- spare_front2_4 /d
}
/^NETS /,/^END NETS/s/ ( spare_front2_4 [A-Z0-9_]* )//g
