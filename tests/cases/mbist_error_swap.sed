# Bad case: the errors of the first two memories swapped on their way to the controller
s/\.bist_error   (bist_error\[0\])/.bist_error   (bist_error[@])/
s/\.bist_error   (bist_error\[1\])/.bist_error   (bist_error[0])/
s/\.bist_error   (bist_error\[@\])/.bist_error   (bist_error[1])/
