python-sat==1.9.dev24
