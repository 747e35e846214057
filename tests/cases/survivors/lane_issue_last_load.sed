s/issue_last <= read_last;/issue_last <= !read_last;/
