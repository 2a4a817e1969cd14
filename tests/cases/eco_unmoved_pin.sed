# Leaves the scan input of track_drift[12] on its old net in the changed DEF, which the spare check must refuse
/^NETS /,/^END NETS/{
  s/ ( u_tracking\.track_drift\\\[12\\]\$_DFFE_PP0P_ SCD )//
  s/^\( *- g_channel\\\[3\\]\.u_channel\.u_combiner\.phase_stage\\\[14\\]\) /\1 ( u_tracking.track_drift\\[12\\]$_DFFE_PP0P_ SCD ) /
}
