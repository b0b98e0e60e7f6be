# Port groups without status_error, which leaves that slice port in no group
/^status_error /d
