0,/^  XNOR2\(x[0-9]*_ASAP7_75t_[A-Z]*\) \\u_bucket_select\./s//  XOR2\1 \\u_bucket_select./
