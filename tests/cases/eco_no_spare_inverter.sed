# Removes every unused inv_2 spare (member 6 of each group, all but spare_regs_6) with its connections from the
# changed DEF, which the spare check must refuse
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- spare_regs_6 /b
  /^ *- spare_[a-z0-9]*_6 /d
}
/^NETS /,/^END NETS/{
  s/ ( spare_regs_6 / ( kept_regs_6 /g
  s/ ( spare_[a-z0-9]*_6 [A-Z0-9_]* )//g
  s/ ( kept_regs_6 / ( spare_regs_6 /g
}
