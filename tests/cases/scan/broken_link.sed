# Feed chain 5 from scan_in[6], which cuts its first link
s/(scan_in\[5\])/(scan_in[6])/
