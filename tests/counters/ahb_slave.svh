// The management slave under test, as u_ahb: every port has a signal of its
// name in the bench, but the statistics inputs, which stay at zero.

  fas_top_ahb #(
    .CONTEXTS (16)
  ) u_ahb (
    .*,
    .stat_packet   ('0),
    .stat_error    ('0),
    .stat_frame    ('0),
    .stat_backlog  ('0),
    .stat_decision (1'b0),
    .stat_refusal  ('0)
  );
